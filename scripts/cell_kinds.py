#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

KINDS = ["registers", "clock gates", "logic", "ties", "repair buffers", "port buffers", "hold and delay",
         "clock buffers", "reset trees", "scan enable tree", "antenna diodes", "spare cells"]


def fail(message):
    print(f"cell kinds: {message}")
    print("cell kinds: FAIL")
    sys.exit(1)


def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"area": 0.0, "outputs": set(), "block": False}
            elif name is None:
                continue
            elif words[0] == "CLASS" and len(words) > 1:
                masters[name]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1].startswith("OUTPUT"):
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
                pin = None


def read_def(path):
    components = {}
    clock_drivers = set()
    text = open(path).read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    for entry in match.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1]] = words[2]
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail(f"{path} has no NETS section")
    for entry in match.group(1).split(";"):
        if "+ USE CLOCK" not in entry:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            clock_drivers.add((instance, pin))
    return components, clock_drivers


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--ties", required=True, help="tie cell names")
    parser.add_argument("--buffers", required=True, help="patterns of buffer and inverter cells")
    parser.add_argument("--delays", required=True, help="patterns of delay cells")
    parser.add_argument("--registers", required=True, help="patterns of flop and latch cells")
    parser.add_argument("--clock-gates", required=True)
    parser.add_argument("--fill", required=True, help="patterns of fill, decap and tap cells")
    parser.add_argument("--diodes", required=True)
    parser.add_argument("--reset-prefix", required=True)
    parser.add_argument("--scan-prefix", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    masters = {}
    for lef in args.lef:
        read_lef(lef, masters)
    components, clock_drivers = read_def(args.def_file)
    if not components:
        fail(f"{args.def_file} has no components")

    ties = args.ties.split()
    buffers = args.buffers.split()
    delays = args.delays.split()
    registers = args.registers.split()
    gates = args.clock_gates.split()
    fill = args.fill.split()
    diodes = args.diodes.split()
    synthesis_name = re.compile(r"^_\d+_$")

    count = {kind: 0 for kind in KINDS}
    area = {kind: 0.0 for kind in KINDS}
    by_master = {}
    for instance, master in components.items():
        if master not in masters:
            fail(f"{instance} is of {master}, which no LEF describes")
        cell = masters[master]
        if cell["block"] or matches(master, fill):
            continue
        outputs = cell["outputs"]
        if instance.startswith("spare_"):
            kind = "spare cells"
        elif master in ties:
            kind = "ties"
        elif matches(master, registers):
            kind = "registers"
        elif master in gates:
            kind = "clock gates"
        elif master in diodes:
            kind = "antenna diodes"
        elif instance.startswith(args.reset_prefix):
            kind = "reset trees"
        elif instance.startswith(args.scan_prefix):
            kind = "scan enable tree"
        elif matches(master, buffers) and any((instance, pin) in clock_drivers for pin in outputs):
            kind = "clock buffers"
        elif matches(master, delays) or instance.startswith("hold"):
            kind = "hold and delay"
        elif matches(master, buffers) and re.match(r"^(input|output)\d+$", instance):
            kind = "port buffers"
        elif matches(master, buffers) and not synthesis_name.match(instance):
            kind = "repair buffers"
        else:
            kind = "logic"
        count[kind] += 1
        area[kind] += cell["area"]
        by_master.setdefault(kind, {}).setdefault(master, 0)
        by_master[kind][master] += 1

    lines = [f"Cells of {args.def_file} by kind, fill, decap, taps and macros left out", ""]
    lines.append(f"{'kind':17s} {'cells':>7s} {'area um2':>11s}  cells by master")
    for kind in KINDS:
        detail = ", ".join(f"{m.replace('sg13g2_', '')} {n}" for m, n in
                           sorted(by_master.get(kind, {}).items(), key=lambda item: -item[1])[:6])
        lines.append(f"{kind:17s} {count[kind]:7d} {area[kind]:11.1f}  {detail}")
    lines.append(f"{'total':17s} {sum(count.values()):7d} {sum(area.values()):11.1f}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")


if __name__ == "__main__":
    main()
