#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"scan chain list: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path, clocks):
    chains = {}
    seen = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: not 'chain position domain instance': {line}")
        chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if clock not in clocks:
            fail(f"{path}:{number}: unknown clock {clock}")
        if instance in seen:
            fail(f"{path}:{number}: {instance} is listed twice")
        seen.add(instance)

        entry = chains.setdefault(chain, {"clock": clock, "length": 0})
        if entry["clock"] != clock:
            fail(f"{path}:{number}: chain {chain} mixes {entry['clock']} and {clock}")
        if position != entry["length"]:
            fail(f"{path}:{number}: chain {chain} has position {position} where {entry['length']} is due")
        entry["length"] += 1

    if not chains:
        fail(f"{path} lists no flops")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write the length and clock of each scan chain for the shift testbench.")
    parser.add_argument("--clocks", required=True, help="clock ports in the testbench's order")
    parser.add_argument("chain_list")
    parser.add_argument("output")
    args = parser.parse_args()

    clocks = args.clocks.split()
    chains = read_chains(args.chain_list, clocks)

    # One line per chain: index, clock index, length
    with open(args.output, "w") as out:
        for index in sorted(chains):
            out.write(f"{index} {clocks.index(chains[index]['clock'])} {chains[index]['length']}\n")
    for index in sorted(chains):
        print(f"scan chain {index}: {chains[index]['clock']:<10} {chains[index]['length']:5d} flops")


if __name__ == "__main__":
    main()
