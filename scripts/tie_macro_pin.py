#!/usr/bin/env python3
"""Copy a netlist with one pin of one instance tied to a constant, as a bad input."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--instance", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--value", choices=["0", "1"], required=True)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()

# INSTANCE
# An escaped instance name ends at a space. Plain names need no escape.
start = text.find("\\" + args.instance + " ")
if start < 0:
    plain = re.search(r"^\s*\w+\s+" + re.escape(args.instance) + r"\s*\(", text, re.MULTILINE)
    start = plain.start() if plain else -1
if start < 0:
    sys.exit(f"tie_macro_pin: no instance {args.instance} in {args.netlist}")
end = text.find(");", start)
body = text[start:end]

# PIN
connection = re.compile(r"\." + re.escape(args.pin) + r"\s*\(([^()]*)\)")
found = connection.search(body)
if not found:
    sys.exit(f"tie_macro_pin: {args.instance} has no pin {args.pin}")
body = body[:found.start()] + f".{args.pin}(1'b{args.value})" + body[found.end():]

open(args.output, "w").write(text[:start] + body + text[end:])
print(f"tie_macro_pin: {args.instance}/{args.pin} tied to {args.value} (was {found.group(1).strip()})")
