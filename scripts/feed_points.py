#!/usr/bin/env python3
import argparse
import re
import sys


def strap_positions(def_path):
    units = None
    net = None
    straps = {}
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                net = found.group(1)
                continue
            found = re.search(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and net is not None:
                x1, y1, x2, y2 = (int(found.group(k)) for k in range(2, 6))
                if x1 == x2:
                    straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    if units is None:
        sys.exit(f"{def_path}: no UNITS line")
    return units, straps


def main():
    # The chip's TopMetal2 straps run east to west over the block. A net is fed where its own
    # TopMetal2 straps cross its vertical TopMetal1 straps, which are read from the DEF.
    parser = argparse.ArgumentParser(description="print the [power] feed points of the supply nets")
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, required=True, help="TopMetal2 pitch of one net, um")
    parser.add_argument("--offset", action="append", nargs=2, metavar=("NET", "Y"), required=True,
                        help="y of a net's first TopMetal2 strap, um")
    args = parser.parse_args()

    units, straps = strap_positions(args.def_file)
    for net, first in args.offset:
        first = float(first)
        if net not in straps:
            sys.exit(f"{args.def_file}: no vertical TopMetal1 strap on {net}")
        points = []
        for x, y_low, y_high in sorted(straps[net]):
            y = first
            while y <= y_high / units:
                if y >= y_low / units:
                    points.append((x / units, y))
                y += args.pitch
        if not points:
            sys.exit(f"no feed point on {net}")
        rows = ", ".join(f'["TopMetal1", {x:.2f}, {y:.2f}]' for x, y in points)
        print(f"sources.{net} = [{rows}]")


if __name__ == "__main__":
    main()
