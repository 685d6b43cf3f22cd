#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--instance", required=True)
parser.add_argument("--sites", type=int, default=1)
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

with open(arguments.source) as stream:
    lines = stream.readlines()

# The site width is the step of the first row.
row = next((line for line in lines if line.startswith("ROW ")), None)
if row is None:
    sys.exit("%s has no ROW" % arguments.source)
site_width = int(row.split()[row.split().index("STEP") + 1])

place = re.compile(r"^(\s*- %s \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$" % re.escape(arguments.instance))
found = [index for index, line in enumerate(lines) if place.match(line)]
if len(found) != 1:
    sys.exit("instance %s is placed on %d lines of %s, not one" % (arguments.instance, len(found), arguments.source))
match = place.match(lines[found[0]])
x = int(match.group(2)) + arguments.sites * site_width
lines[found[0]] = "%s%d %s%s\n" % (match.group(1), x, match.group(3), match.group(4))

with open(arguments.target, "w") as stream:
    stream.writelines(lines)
print("moved %s to x = %d (%+d sites) in %s" % (arguments.instance, x, arguments.sites, arguments.target))
