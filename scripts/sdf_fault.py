#!/usr/bin/env python3
"""Writes a copy of a delay file in which one wire delay into a pin or one cell delay to a pin is made longer."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def sdf_name(name):
    # a hierarchical name with / between levels, as the netlists spell it
    levels = [re.sub(r"([^A-Za-z0-9_])", r"\\\1", level) for level in name.split("/")]
    return ".".join(levels)


def lengthen(text, extra):
    # every value of the delay triples, which follow the two pins
    head, values = re.match(r"^(\s*\((?:INTERCONNECT|IOPATH) \S+ \S+ )(.*)$", text).groups()
    return head + NUMBER.sub(lambda found: f"{float(found.group(0)) + extra:.3f}", values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wire", nargs=3, metavar=("INSTANCE", "PIN", "PS"),
                        help="the wire delay into INSTANCE's PIN, made PS longer")
    parser.add_argument("--path", nargs=4, metavar=("INSTANCE", "FROM", "TO", "PS"),
                        help="the cell delays of INSTANCE from FROM to TO, made PS longer")
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()
    if not args.wire and not args.path:
        parser.error("give --wire or --path")

    patterns = []
    if args.wire:
        instance, pin, extra = args.wire
        target = re.escape(f"{sdf_name(instance)}.{pin}")
        patterns.append((re.compile(rf"^\s*\(INTERCONNECT \S+ {target} \("), float(extra), f"wire into {instance}/{pin}"))
    if args.path:
        instance, start, end, extra = args.path
        patterns.append((re.compile(rf"^\s*\(IOPATH {re.escape(start)} {re.escape(end)} \("), float(extra),
                         f"cell delay {start} to {end} of {instance}"))
        cell = re.compile(rf"^\s*\(INSTANCE {re.escape(sdf_name(instance))}\)\s*$")

    found = {label: 0 for _, _, label in patterns}
    inside = False
    with open(args.source, errors="replace") as source, open(args.copy, "w") as copy:
        for line in source:
            if args.path and line.lstrip().startswith("(INSTANCE"):
                inside = bool(cell.match(line))
            for pattern, extra, label in patterns:
                if pattern.match(line) and (label.startswith("wire") or inside):
                    line = lengthen(line.rstrip("\n"), extra) + "\n"
                    found[label] += 1
            copy.write(line)

    for label, count in found.items():
        if count == 0:
            print(f"sdf fault: no {label} in {args.source}")
            sys.exit(1)
        print(f"sdf fault: {label} made longer in {count} entr{'y' if count == 1 else 'ies'}")


if __name__ == "__main__":
    main()
