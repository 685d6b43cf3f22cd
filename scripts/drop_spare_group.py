#!/usr/bin/env python3
"""Copy a placed DEF without the cells of one spare group, as a bad input."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"drop_spare_group: {message}")


def section(text, name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.MULTILINE | re.DOTALL)
    if not found:
        fail(f"no {name} section")
    return found


def entries(body):
    return [entry + ";" for entry in re.split(r";\s*\n", body) if entry.strip()]


parser = argparse.ArgumentParser()
parser.add_argument("--prefix", required=True, help="instance name prefix of the group, such as spare_viterbi_2_")
parser.add_argument("def_in")
parser.add_argument("def_out")
args = parser.parse_args()

text = open(args.def_in).read()

# COMPONENTS
components = section(text, "COMPONENTS")
kept = []
dropped = set()
for entry in entries(components.group(2)):
    name = entry.split()[1]
    if name.startswith(args.prefix):
        dropped.add(name)
    else:
        kept.append(entry)
if not dropped:
    fail(f"no component starts with {args.prefix}")
text = (text[:components.start()] + f"COMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\nEND COMPONENTS\n"
        + text[components.end():])

# NETS
# Connections to the dropped cells go, and so does a net left with none.
nets = section(text, "NETS")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
kept = []
for entry in entries(nets.group(2)):
    entry = connection.sub(lambda found: "" if found.group(1) in dropped else found.group(0), entry)
    if connection.search(entry):
        kept.append(entry)
text = text[:nets.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n" + text[nets.end():]

open(args.def_out, "w").write(text)
print(f"drop_spare_group: {len(dropped)} cells of {args.prefix.rstrip('_')} dropped from {args.def_in}")
