#!/usr/bin/env python3
"""Write the places of a layout's signal pins as a table for flow/pins.tcl."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--source", required=True, help="what the layout is, for the table's first line")
args = parser.parse_args()

text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
if not units or not pins:
    sys.exit(f"pin_places: {args.def_file} has no UNITS or PINS section")
scale = float(units.group(1))

# SIGNAL PINS
# Each pin has one shape, placed with orientation N, so its rectangle is relative to its
# location as written. Supply pins are the grid's and are left out.
rows = []
for entry in re.split(r"\n\s*- ", pins.group(1))[1:]:
    name = entry.split()[0]
    if "+ SPECIAL" in entry:
        continue
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
    if not shape or not place:
        sys.exit(f"pin_places: pin {name} has no single shape and place")
    if place.group(3) != "N":
        sys.exit(f"pin_places: pin {name} has orientation {place.group(3)}, only N is read")
    layer = shape.group(1)
    x0, y0, x1, y1 = (int(value) for value in shape.group(2, 3, 4, 5))
    x, y = (int(value) for value in place.group(1, 2))
    centre_x = (x + (x0 + x1) / 2) / scale
    centre_y = (y + (y0 + y1) / 2) / scale
    rows.append((name, layer, centre_x, centre_y, (x1 - x0) / scale, (y1 - y0) / scale))

if not rows:
    sys.exit(f"pin_places: no signal pin in {args.def_file}")

with open(args.output, "w") as table:
    table.write(f"# Written by scripts/pin_places.py from {args.source}.\n")
    table.write("# pin layer x_um y_um width_um height_um (centre of the pin shape)\n")
    for name, layer, centre_x, centre_y, width, height in sorted(rows):
        table.write(f"{name} {layer} {centre_x:.3f} {centre_y:.3f} {width:.3f} {height:.3f}\n")
print(f"pin_places: {len(rows)} signal pins written to {args.output}")
