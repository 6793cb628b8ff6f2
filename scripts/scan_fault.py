#!/usr/bin/env python3
"""Writes a copy of a netlist with faults in its scan chains or at instance pins, as a bad input for the scan shift and netlist bench checks."""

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


def pin_bits(text, name, pin):
    """The nets on a pin of an instance by bit, each with its place in the text."""
    match = find_instance(text, name)
    connection = re.search(rf"\.{re.escape(pin)}\((\{{[^}}]*\}}|[^()]*)\)", match.group(0))
    if not connection:
        raise SystemExit(f"scan fault: {name} has no pin {pin}")
    offset = match.start() + connection.start(1)
    value = connection.group(1)
    if value.startswith("{"):
        items = [(offset + item.start(), offset + item.end(), item.group(0))
                 for item in re.finditer(r"[^{},\s]+", value)]
    else:
        items = [(offset, offset + len(value), value.strip())]
    # a concatenation lists the most significant bit first
    return match, list(reversed(items))


def pin_bit(text, name, pin, bit):
    match, items = pin_bits(text, name, pin)
    if not 0 <= bit < len(items) or not items[bit][2]:
        raise SystemExit(f"scan fault: {name} has no connected {pin}[{bit}]")
    return match, items[bit]


def add_wire(text, match, wire, extra=""):
    # declared just ahead of the instance, so before its first use
    line_start = text.rfind("\n", 0, match.start()) + 1
    return text[:line_start] + f" wire {wire};\n{extra}" + text[line_start:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", help="chain file of the stitch, for the chain faults")
    parser.add_argument("--swap", type=int, help="chain in which two flops exchange their scan inputs")
    parser.add_argument("--open", type=int, help="chain in which one flop's scan input is left open")
    parser.add_argument("--rename", type=int, help="chain in which two flops exchange their names")
    parser.add_argument("--exchange", nargs=4, action="append", default=[], metavar=("INSTANCE", "PIN", "BIT", "BIT"),
                        help="two bits of a pin exchange their nets")
    parser.add_argument("--open-pin", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "BIT"),
                        help="one bit of a pin is left on a net of its own")
    parser.add_argument("--stuck", nargs=4, action="append", default=[], metavar=("INSTANCE", "PIN", "BIT", "VALUE"),
                        help="the net that an output pin's bit drives is held at VALUE")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    if (args.swap, args.open, args.rename) != (None, None, None) and not args.chains:
        raise SystemExit("scan fault: the chain faults need --chains")
    chains = read_chains(args.chains) if args.chains else {}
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

    for name, pin, first, second in args.exchange:
        _, (first_start, first_end, first_net) = pin_bit(text, name, pin, int(first))
        _, (second_start, second_end, second_net) = pin_bit(text, name, pin, int(second))
        # an escaped name ends at white space
        nets = [net + " " if net.startswith("\\") else net for net in (second_net, first_net)]
        for start, end, value in sorted([(first_start, first_end, nets[0]), (second_start, second_end, nets[1])],
                                        reverse=True):
            text = replace(text, start, end, value)
        print(f"scan fault: {name}, {pin}[{first}] and {pin}[{second}] exchange their nets ({first_net}, {second_net})")

    for number, (name, pin, bit) in enumerate(args.open_pin):
        match, (start, end, net) = pin_bit(text, name, pin, int(bit))
        wire = f"fault_open_{number}"
        text = replace(text, start, end, wire)
        text = add_wire(text, match, wire)
        print(f"scan fault: {name}, {pin}[{bit}] is open (was {net})")

    for number, (name, pin, bit, value) in enumerate(args.stuck):
        if value not in ("0", "1"):
            raise SystemExit(f"scan fault: a stuck value is 0 or 1, not {value}")
        match, (start, end, net) = pin_bit(text, name, pin, int(bit))
        wire = f"fault_stuck_{number}"
        text = replace(text, start, end, wire)
        text = add_wire(text, match, wire, f" assign {net} = 1'b{value};\n")
        print(f"scan fault: {name}, the net {net} of {pin}[{bit}] is stuck at {value}")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
