#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--prefix", help="first net whose name starts so")
    target.add_argument("--instance", help="the net of this instance's pin")
    parser.add_argument("--pin", required=True, help="pin to move behind the new buffer")
    parser.add_argument("--buffer", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    nets = re.search(r"^NETS \d+ ;\n", text, re.M)
    if not nets:
        sys.exit(f"{args.source} has no NETS section")
    if args.prefix:
        pattern = re.compile(r"^    - (" + re.escape(args.prefix) + r"\S*) (.*?;)\n", re.M | re.S)
        match = pattern.search(text, nets.end())
        if not match:
            sys.exit(f"no net starting with {args.prefix}")
    else:
        pin = r"\( " + re.escape(args.instance) + " " + re.escape(args.pin) + r" \)"
        pattern = re.compile(r"^    - (\S+) ((?:(?!;\n).)*?" + pin + r".*?;)\n", re.M | re.S)
        match = pattern.search(text, nets.end())
        if not match:
            sys.exit(f"no net reaches {args.instance} {args.pin}")
    net, body = match.group(1), match.group(2)
    connection = re.search(r"\( (\S+) " + re.escape(args.pin) + r" \)", body)
    if not connection:
        sys.exit(f"net {net} has no {args.pin} pin")
    instance = connection.group(1)

    place = re.search(r"^    - " + re.escape(instance) + r" \S+ .*?\+ (?:PLACED|FIXED) (\( \d+ \d+ \) \S+)", text, re.M)
    if not place:
        sys.exit(f"no placed component {instance}")
    body = body.replace(connection.group(0), "( rebuffer_bad A )", 1)
    text = text[:match.start()] + f"    - {net} {body}\n" + \
        f"    - rebuffer_bad_net ( rebuffer_bad X ) ( {instance} {args.pin} ) + USE SIGNAL ;\n" + text[match.end():]
    text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)

    components = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    text = text[:components.start()] + f"COMPONENTS {int(components.group(1)) + 1} ;\n" + \
        f"    - rebuffer_bad {args.buffer} + PLACED {place.group(1)} ;\n" + text[components.end():]
    open(args.target, "w").write(text)
    print(f"rebuffer_pin: {instance}/{args.pin} moved from {net} behind rebuffer_bad ({args.buffer})")


if __name__ == "__main__":
    main()
