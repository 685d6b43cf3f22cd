#!/usr/bin/env python3
"""Compare the outline and pins of a block's LEF view with those of an earlier view."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="the LEF view that the chip holds")
parser.add_argument("view", help="the new LEF view")
parser.add_argument("--macro", default="wigeon_demod")
args = parser.parse_args()


# The macro's class, size and origin, and each pin's direction, use and shapes by layer.
# Antenna figures follow the wires behind a pin and are compared apart.
def read_view(path, macro):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"MISS: cannot read {path}: {error}\nLEF pin comparison: FAIL")
    outline = {}
    pins = {}
    antenna = {}
    obstructions = []
    inside = False
    pin = None
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = len(words) > 1 and words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
        elif pin is None and not in_obstruction and words[0] in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY"):
            outline[words[0]] = " ".join(words[1:])
        elif pin is None and words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"DIRECTION": None, "USE": None, "shapes": set()}
            antenna[pin] = []
            layer = None
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is not None and words[0] in ("DIRECTION", "USE", "SHAPE"):
            pins[pin][words[0]] = " ".join(words[1:])
        elif pin is not None and words[0].startswith("ANTENNA"):
            antenna[pin].append(" ".join(words))
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] in ("RECT", "POLYGON"):
            points = tuple(round(float(value) * 1000) for value in words[1:])
            pins[pin]["shapes"].add((layer, words[0], points))
        elif pin is None and words[0] == "OBS":
            in_obstruction = True
        elif in_obstruction and words[0] == "END":
            in_obstruction = False
        elif in_obstruction:
            obstructions.append(" ".join(words))
    if not outline and not pins:
        sys.exit(f"MISS: {path} has no macro {macro}\nLEF pin comparison: FAIL")
    return outline, pins, antenna, obstructions


def describe(shapes):
    text = ", ".join(f"{layer} {kind} " + " ".join(f"{value / 1000:g}" for value in points)
                     for layer, kind, points in sorted(shapes)[:3])
    return text + (f" and {len(shapes) - 3} more" if len(shapes) > 3 else "")


reference_outline, reference_pins, reference_antenna, reference_obstructions = read_view(args.reference, args.macro)
outline, pins, antenna, obstructions = read_view(args.view, args.macro)
misses = []

# OUTLINE
for key in sorted(set(reference_outline) | set(outline)):
    if reference_outline.get(key) != outline.get(key):
        misses.append(f"{key} is {outline.get(key)}, the reference has {reference_outline.get(key)}")

# PINS
for name in sorted(set(reference_pins) - set(pins)):
    misses.append(f"pin {name} of the reference is missing")
for name in sorted(set(pins) - set(reference_pins)):
    misses.append(f"pin {name} is not in the reference")
same = 0
for name in sorted(set(pins) & set(reference_pins)):
    ours = pins[name]
    theirs = reference_pins[name]
    faults = 0
    for key in ("DIRECTION", "USE", "SHAPE"):
        if ours.get(key) != theirs.get(key):
            misses.append(f"pin {name} has {key} {ours.get(key)}, the reference {theirs.get(key)}")
            faults += 1
    if not ours["shapes"]:
        misses.append(f"pin {name} has no shape")
        faults += 1
    elif ours["shapes"] != theirs["shapes"]:
        misses.append(f"pin {name} shapes differ: {describe(ours['shapes'] - theirs['shapes'])} "
                      f"in place of {describe(theirs['shapes'] - ours['shapes'])}")
        faults += 1
    if not faults:
        same += 1

# A changed antenna figure is only noted: it follows a changed wire behind the pin, which the
# chip's antenna check then reads from this view.
for name in sorted(set(pins) & set(reference_pins)):
    if antenna[name] != reference_antenna[name]:
        print(f"note: antenna figures of pin {name} differ from the reference")
if obstructions != reference_obstructions:
    print("note: the obstructions differ from the reference")

for miss in misses:
    print(f"MISS: {miss}")
print(f"LEF pins: {same} of {len(reference_pins)} pins of {args.reference} equal in {args.view}")
print(f"LEF pin comparison: {'FAIL' if misses else 'PASS'}")
sys.exit(1 if misses else 0)
