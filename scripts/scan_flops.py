#!/usr/bin/env python3
"""Sort every flop of a netlist into the scan chains or the spares, by its connections."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.*?);", re.MULTILINE | re.DOTALL)
NET_NAME = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?")


def fail(message):
    print(f"scan-check: FAILED: {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list: chain position domain instance")
    parser.add_argument("--clock-gates", required=True, help="clock gate cells, which are no flops")
    parser.add_argument("--tie-cells", required=True, help="CELL:PIN:LEVEL for each tie cell")
    parser.add_argument("--spare-ties", required=True, help="PIN:LEVEL that a spare flop holds by tie cells")
    parser.add_argument("--taken", help="spare cells that a metal-only change took: instance patch_name kind group x y")
    parser.add_argument("--base-chains", help="chain list of the base that the change started from")
    parser.add_argument("netlist")
    args = parser.parse_args()

    chained = set()
    try:
        for line in open(args.chains):
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#"):
                chained.add(fields[3])
    except OSError as error:
        fail(f"cannot read {args.chains}: {error.strerror}")
    if not chained:
        fail(f"{args.chains} lists no flops")

    # A metal-only change may chain only the spare flops that it lists as taken, and every one
    # of them.
    taken = set()
    base_chained = set()
    if args.taken or args.base_chains:
        if not (args.taken and args.base_chains):
            fail("--taken and --base-chains go together")
        try:
            for number, line in enumerate(open(args.taken), 1):
                fields = line.split()
                if not fields or line.startswith("#"):
                    continue
                if len(fields) != 6:
                    fail(f"{args.taken}:{number}: not 'instance patch_name kind group x y': {line.strip()}")
                if fields[2] == "flop":
                    taken.add(fields[0])
            for line in open(args.base_chains):
                fields = line.split()
                if len(fields) == 4 and not line.startswith("#"):
                    base_chained.add(fields[3])
        except OSError as error:
            fail(f"cannot read {error.filename}: {error.strerror}")
        added = chained - base_chained
        for name in sorted(added - taken):
            print(f"scan-check: flop {name} is chained, but is in no chain of {args.base_chains} and not in {args.taken}")
        for name in sorted(taken - chained):
            print(f"scan-check: taken flop {name} is in no chain")
        if added != taken:
            fail(f"{len(added ^ taken)} flops differ between the chains added to the base and the taken spares")
    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error.strerror}")

    ties = {}
    for entry in args.tie_cells.split():
        cell, pin, level = entry.split(":")
        ties[cell] = (pin, level)
    spare_ties = dict(entry.split(":") for entry in args.spare_ties.split())
    clock_gates = set(args.clock_gates.split())

    # NETS
    # Each net's level where a tie cell drives it, and how many pins and ports it reaches.
    instances = []
    level = {}
    uses = {}
    for found in INSTANCE.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances.append((cell, plain(name), pins))
        for pin, net in pins.items():
            if not net:
                continue
            uses[net] = uses.get(net, 0) + 1
            if cell in ties and pin == ties[cell][0]:
                level[net] = ties[cell][1]
    for found in ASSIGN.finditer(text):
        for net in NET_NAME.findall(found.group(1)):
            uses[plain(net)] = uses.get(plain(net), 0) + 1
    ports = re.search(r"^\s*module\s+\w+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not ports:
        fail(f"no module header in {args.netlist}")
    for port in ports.group(1).replace("\n", " ").split(","):
        uses[plain(port)] = uses.get(plain(port), 0) + 1

    # FLOPS
    # A spare holds each pin of the spare ties at its level through a tie cell, and leaves every
    # other pin but its clock open.
    in_chains = 0
    spares = []
    strays = []
    for cell, name, pins in instances:
        if "CLK" not in pins or cell in clock_gates:
            continue
        if name in chained:
            in_chains += 1
            continue
        held = all(level.get(pins.get(pin, "")) == value for pin, value in spare_ties.items())
        others = [pin for pin in pins if pin != "CLK" and pin not in spare_ties]
        open_outputs = all(not pins[pin] or uses.get(pins[pin], 0) == 1 for pin in others)
        if held and open_outputs:
            spares.append(name)
        else:
            strays.append(name)

    missing = len(chained) - in_chains
    if missing:
        fail(f"{missing} flops of {args.chains} are not in {args.netlist}")
    for name in strays[:10]:
        print(f"scan-check: flop {name} is in no chain and is no spare")
    if strays:
        fail(f"{len(strays)} flops are in no chain and are no spares")
    if taken:
        print(f"scan-check: {in_chains - len(taken)} flops of {args.base_chains} and {len(taken)} taken spare flops "
              f"in the chains")
    print(f"scan-check: {in_chains} flops in the chains, {len(spares)} spare flops out of them "
          f"({', '.join(f'{pin} at {value}' for pin, value in spare_ties.items())} by tie cells, outputs open)")


if __name__ == "__main__":
    main()
