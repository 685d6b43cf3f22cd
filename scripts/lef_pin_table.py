#!/usr/bin/env python3
"""Print a block LEF's signal pins by edge as a reStructuredText table."""
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--macro", required=True)
parser.add_argument("--core-origin", nargs=2, type=float, required=True, metavar=("X", "Y"))
args = parser.parse_args()

text = open(args.lef).read()
macro = re.search(rf"^MACRO {re.escape(args.macro)}\n(.*?)^END {re.escape(args.macro)}", text, re.S | re.M)
if not macro:
    sys.exit(f"lef_pin_table: no macro {args.macro} in {args.lef}")
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
if not size:
    sys.exit(f"lef_pin_table: {args.macro} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))

# PINS
GROUPS = (("sample_", "sample bus"), ("out_", "output byte stream"), ("reg_", "register port"),
          ("clk_", "clocks"), ("rst_", "resets"), ("scan_", "scan"), ("test_", "test"))
edges = defaultdict(list)
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", macro.group(1), re.S | re.M):
    name, body = pin.group(1), pin.group(2)
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    rect = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) ;", body)
    if not rect:
        sys.exit(f"lef_pin_table: pin {name} has no rectangle")
    layer = rect.group(1)
    x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
    if x0 <= 0:
        edge, along = "west", (y0 + y1) / 2 - args.core_origin[1]
    elif x1 >= width:
        edge, along = "east", (y0 + y1) / 2 - args.core_origin[1]
    elif y0 <= 0:
        edge, along = "south", (x0 + x1) / 2 - args.core_origin[0]
    elif y1 >= height:
        edge, along = "north", (x0 + x1) / 2 - args.core_origin[0]
    else:
        sys.exit(f"lef_pin_table: pin {name} touches no edge")
    group = next((label for prefix, label in GROUPS if name.startswith(prefix)), None)
    if group is None:
        sys.exit(f"lef_pin_table: pin {name} is in no port group")
    edges[edge].append((along, layer, group))

print(f".. list-table:: Signal pins of {args.macro} ({width:g} x {height:g} um), as read from the LEF")
print("   :header-rows: 1\n")
print("   * - Edge\n     - Pins\n     - Layer\n     - Ports\n     - Span from the core origin (um)")
for edge in ("west", "east", "north", "south"):
    pins = sorted(edges[edge])
    if not pins:
        continue
    layers = sorted({layer for _, layer, _ in pins})
    groups = []
    for _, _, group in pins:
        if group not in groups:
            groups.append(group)
    print(f"   * - {edge}\n     - {len(pins)}\n     - {', '.join(layers)}\n     - {', '.join(groups)}")
    print(f"     - {pins[0][0]:,.0f} to {pins[-1][0]:,.0f}")
