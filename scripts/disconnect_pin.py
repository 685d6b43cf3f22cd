#!/usr/bin/env python3
"""Copy a DEF with one instance pin taken off its net, as a bad input."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--instance", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("def_in")
parser.add_argument("def_out")
args = parser.parse_args()

text = open(args.def_in).read()
nets = re.search(r"^NETS \d+ ;\n.*?^END NETS\n", text, re.MULTILINE | re.DOTALL)
if not nets:
    sys.exit(f"disconnect_pin: no NETS section in {args.def_in}")
connection = re.compile(r"\(\s*" + re.escape(args.instance) + r"\s+" + re.escape(args.pin) + r"\s*\)")
body, count = connection.subn("", nets.group(0))
if count != 1:
    sys.exit(f"disconnect_pin: {args.instance} {args.pin} is on {count} nets of {args.def_in}")
open(args.def_out, "w").write(text[:nets.start()] + body + text[nets.end():])
print(f"disconnect_pin: {args.instance}/{args.pin} taken off its net")
