#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL file with the reset value of one register taken out.")
    parser.add_argument("rtl_file")
    parser.add_argument("register")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.rtl_file).read().splitlines(keepends=True)

    # The first assignment of a register with an asynchronous reset is its reset value.
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=\s*(\d*'[bdh][0-9a-fA-F_]+|[A-Z][A-Z0-9_]*)\s*;\s*$")
    for number, line in enumerate(lines):
        if re.match(r"^\s*" + re.escape(args.register) + r"\s*<=", line):
            if not assignment.match(line):
                print(f"drop_reset: the first assignment of {args.register} is no reset value: {line.strip()}",
                      file=sys.stderr)
                sys.exit(1)
            del lines[number]
            with open(args.output, "w") as out:
                out.writelines(lines)
            print(f"drop_reset: {args.rtl_file}:{number + 1}: removed '{line.strip()}'")
            return
    print(f"drop_reset: no assignment of {args.register} in {args.rtl_file}", file=sys.stderr)
    sys.exit(1)


if __name__ == "__main__":
    main()
