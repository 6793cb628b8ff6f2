#!/usr/bin/env python3
"""Writes a copy of a netlist with faults in its scan chains, as a bad input for the scan shift check."""

import argparse
import csv
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["kind"] == "cell":
                chains.setdefault(int(row["chain"]), []).append(unescape(row["instance"]))
    return chains


def find_instance(text, name):
    # the netlist may escape a name that needs no escape
    match = re.search(rf"^\s*\w+\s+(\\?{re.escape(name)})\s+\(.*?\);", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise SystemExit(f"scan fault: {name} is not in the netlist")
    return match


def scan_input(text, name):
    match = find_instance(text, name)
    pin = re.search(r"\.SI\(([^)]*)\)", match.group(0))
    if not pin:
        raise SystemExit(f"scan fault: {name} has no SI pin")
    return match.start() + pin.start(1), match.start() + pin.end(1), pin.group(1)


def replace(text, start, end, value):
    return text[:start] + value + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain file of the stitch")
    parser.add_argument("--swap", type=int, help="chain in which two flops exchange their scan inputs")
    parser.add_argument("--open", type=int, help="chain in which one flop's scan input is left open")
    parser.add_argument("--rename", type=int, help="chain in which two flops exchange their names")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    with open(args.netlist) as handle:
        text = handle.read()

    if args.swap is not None:
        cells = chains[args.swap]
        first, second = cells[len(cells) // 3], cells[2 * len(cells) // 3]
        first_start, first_end, first_net = scan_input(text, first)
        second_start, second_end, second_net = scan_input(text, second)
        # the later pin first, so the earlier offsets hold
        for start, end, value in sorted([(first_start, first_end, second_net), (second_start, second_end, first_net)],
                                        reverse=True):
            text = replace(text, start, end, value)
        print(f"scan fault: chain {args.swap}, {first} and {second} exchange their scan inputs "
              f"(positions {len(cells) // 3} and {2 * len(cells) // 3})")

    if args.open is not None:
        cells = chains[args.open]
        name = cells[len(cells) // 2]
        start, end, net = scan_input(text, name)
        text = replace(text, start, end, "")
        print(f"scan fault: chain {args.open}, the scan input of {name} is open (position {len(cells) // 2}, was {net})")

    if args.rename is not None:
        cells = chains[args.rename]
        first, second = cells[len(cells) // 4], cells[3 * len(cells) // 4]
        spans = []
        for name, other in ((first, second), (second, first)):
            match = find_instance(text, name)
            spans.append((match.start(1), match.end(1), "\\" + other))
        for start, end, value in sorted(spans, reverse=True):
            text = replace(text, start, end, value)
        print(f"scan fault: chain {args.rename}, {first} and {second} exchange their names "
              f"(positions {len(cells) // 4} and {3 * len(cells) // 4})")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
