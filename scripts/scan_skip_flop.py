#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"scan_skip_flop: {message}", file=sys.stderr)
    sys.exit(1)


def chain_flops(path, chain):
    flops = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and fields[0] == str(chain):
            flops[int(fields[1])] = fields[3]
    return flops


def scan_input(text, instance):
    header = re.search(r"^\s*\S+\s+\\?" + re.escape(instance) + r"\s*\(", text, re.MULTILINE)
    if not header:
        fail(f"instance {instance} not found in the netlist")
    end = text.find(");", header.end())
    pin = re.compile(r"\.SCD\(\s*(\\\S+ |[^\s()]+)\s*\)").search(text, header.end(), end)
    if not pin:
        fail(f"instance {instance} has no SCD connection")
    return pin


def main():
    parser = argparse.ArgumentParser(description="Copy a scan netlist with one flop taken out of its chain.")
    parser.add_argument("--chain-list", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    flops = chain_flops(args.chain_list, args.chain)
    if args.position not in flops or args.position + 1 not in flops:
        fail(f"chain {args.chain} has no flops at positions {args.position} and {args.position + 1}")
    text = open(args.netlist).read()

    # The next flop takes the skipped flop's scan input, so the chain is one flop short.
    skipped = scan_input(text, flops[args.position])
    following = scan_input(text, flops[args.position + 1])
    text = text[:following.start(1)] + skipped.group(1) + text[following.end(1):]

    with open(args.output, "w") as out:
        out.write(text)
    print(f"scan_skip_flop: {flops[args.position + 1]} now shifts from {skipped.group(1).strip()}, "
          f"past {flops[args.position]} (chain {args.chain}, position {args.position})")


if __name__ == "__main__":
    main()
