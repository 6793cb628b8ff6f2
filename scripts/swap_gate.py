#!/usr/bin/env python3
"""Writes a copy of a netlist in which one gate has another function, as a bad input for the equivalence check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="original", default="AND2x2",
                        help="cell whose first instance is changed, without its threshold suffix")
    parser.add_argument("--to", dest="replacement", default="OR2x2",
                        help="cell with the same pins and another function")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    pattern = re.compile(rf"^([ \t]*){re.escape(args.original)}(_ASAP7_75t_[A-Z]+)\s+(\\\S+|\w+)",
                         re.MULTILINE)
    match = pattern.search(text)
    if not match:
        print(f"swap gate: no instance of {args.original} in {args.netlist}", file=sys.stderr)
        sys.exit(1)
    indent, suffix, instance = match.groups()
    text = text[:match.start()] + f"{indent}{args.replacement}{suffix} {instance}" + text[match.end():]

    with open(args.output, "w") as output:
        output.write(text)
    print(f"swap gate: {instance} is now {args.replacement}{suffix} instead of {args.original}{suffix}")


if __name__ == "__main__":
    main()
