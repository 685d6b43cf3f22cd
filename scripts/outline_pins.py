#!/usr/bin/env python3
"""Write a pin table for another outline from the landscape table, edge by edge."""
import argparse
import math
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="pin table of the landscape outline")
parser.add_argument("output")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--core-origin", nargs=2, type=float, required=True, metavar=("X", "Y"))
parser.add_argument("--shift", nargs=2, action="append", default=[], metavar=("EDGE", "UM"),
                    help="move every pin of an edge along it by UM")
parser.add_argument("--scale", nargs=2, action="append", default=[], metavar=("EDGE", "FACTOR"),
                    help="scale the places of an edge about the core origin, keeping the pitch")
parser.add_argument("--pitch", nargs=2, type=float, default=(0.96, 0.84), metavar=("X", "Y"),
                    help="least distance between pins along the south and north edges, and along the others")
parser.add_argument("--grid", nargs=2, type=float, default=(0.48, 0.42), metavar=("X", "Y"),
                    help="track pitch across and along the rows, from the die origin")
args = parser.parse_args()

EDGES = ("left", "right", "bottom", "top")
shifts = {edge: float(value) for edge, value in args.shift}
scales = {edge: float(value) for edge, value in args.scale}
for edge in list(shifts) + list(scales):
    if edge not in EDGES:
        sys.exit(f"outline_pins: unknown edge {edge}")

# SOURCE TABLE
rows = []
with open(args.source) as table:
    for number, line in enumerate(table, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"outline_pins: {args.source}:{number}: cannot read '{line.strip()}'")
        name, layer = fields[:2]
        x, y, width, height = (float(value) for value in fields[2:])
        rows.append([name, layer, x, y, width, height])
if not rows:
    sys.exit(f"outline_pins: no pins in {args.source}")

# EDGES OF THE SOURCE
# The landscape die is found from the pins themselves: a pin on the west or south edge
# touches zero, and the others the far edge.
source_width = max(row[2] + row[4] / 2 for row in rows)
source_height = max(row[3] + row[5] / 2 for row in rows)


def edge_of(row):
    _, _, x, y, width, height = row
    if abs(x - width / 2) < 1e-6:
        return "left"
    if abs(x + width / 2 - source_width) < 1e-6:
        return "right"
    if abs(y - height / 2) < 1e-6:
        return "bottom"
    if abs(y + height / 2 - source_height) < 1e-6:
        return "top"
    sys.exit(f"outline_pins: pin {row[0]} touches no edge")


def snap(value, pitch):
    return round(value / pitch) * pitch


edges = {row[0]: edge_of(row) for row in rows}
die_width, die_height = args.die
origin_x, origin_y = args.core_origin
grid_x, grid_y = args.grid
placed = []
for edge in EDGES:
    pins = [row for row in rows if edges[row[0]] == edge]
    along = 3 if edge in ("left", "right") else 2
    pitch_grid = grid_y if along == 3 else grid_x
    least = args.pitch[1] if along == 3 else args.pitch[0]
    origin = origin_y if along == 3 else origin_x
    limit = die_height if along == 3 else die_width
    pins.sort(key=lambda row: row[along])

    # New places along the edge, in the same order and never closer than the pitch.
    last = -math.inf
    for row in pins:
        value = row[along]
        if edge in scales:
            value = origin + (value - origin) * scales[edge]
        value = snap(value + shifts.get(edge, 0.0), pitch_grid)
        if value < last + least - 1e-6:
            value = last + least
        last = value
        if not 0 < value < limit:
            sys.exit(f"outline_pins: pin {row[0]} would lie at {value:.3f}, off the {edge} edge")
        row[along] = value

        # Across the edge, each pin touches the new die's edge.
        if edge == "right":
            row[2] = die_width - row[4] / 2
        elif edge == "top":
            row[3] = die_height - row[5] / 2
        placed.append(row)

with open(args.output, "w") as table:
    table.write("# Written by scripts/outline_pins.py from the landscape table:\n")
    table.write("#   python3 scripts/outline_pins.py " + " ".join(sys.argv[1:]) + "\n")
    table.write("# pin layer x_um y_um width_um height_um (centre of the pin shape)\n")
    for name, layer, x, y, width, height in sorted(placed):
        table.write(f"{name} {layer} {x:.3f} {y:.3f} {width:.3f} {height:.3f}\n")
print(f"outline_pins: {len(placed)} signal pins written to {args.output}")
