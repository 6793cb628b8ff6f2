#!/usr/bin/env python3
"""Copies a flat netlist written from the layout into the form that the equivalence check compares."""

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DLL|DHL)x\d+_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
PIECE = re.compile(r"\\\S+\s|//[^\n]*|/\*.*?\*/|;|[^\\;/]+|/", re.DOTALL)
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({NAME})?\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({NAME})\s*=\s*({NAME})\s*$", re.DOTALL)
WIRE = re.compile(rf"^\s*wire\s+({NAME})\s*;$")


def fail(text):
    print(f"equivalence netlist: {text}", file=sys.stderr)
    sys.exit(1)


def split_statements(text):
    """Splits the text at each semicolon outside escaped names, keeping the semicolons."""
    statements = []
    current = []
    for piece in PIECE.findall(text):
        current.append(piece)
        if piece == ";":
            statements.append("".join(current))
            current = []
    statements.append("".join(current))
    return statements


def net_name(text):
    return text.strip() if text else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output-to-wire", action="append", default=[], metavar="PORT",
                        help="an output port that becomes an inner wire (scan_out, for example)")
    parser.add_argument("--bypass-lockups", action="store_true",
                        help="replace each latch that only feeds scan inputs and those ports by a wire")
    parser.add_argument("netlist", help="Verilog written from the layout")
    parser.add_argument("output", help="the netlist to compare")
    args = parser.parse_args()

    with open(args.netlist) as source:
        statements = split_statements(source.read())

    headers = [index for index, statement in enumerate(statements)
               if re.match(r"^\s*(//[^\n]*\s*)*module\b", statement)]
    if len(headers) != 1:
        fail(f"{args.netlist} holds {len(headers)} modules, and one flat module is needed")

    # ports that become wires
    for port in args.output_to_wire:
        header = re.match(r"^(.*\bmodule\s+\w+\s*\()([^)]*)(\)\s*;)$", statements[headers[0]], re.DOTALL)
        ports = [name.strip() for name in header.group(2).split(",")]
        if ports.count(port) != 1:
            fail(f"{port} is not in the port list")
        ports.remove(port)
        statements[headers[0]] = header.group(1) + ", ".join(ports) + header.group(3)
        declared = 0
        for index, statement in enumerate(statements):
            match = re.match(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;$", statement)
            if match:
                statements[index] = f"{match.group(1)}wire{match.group(2)}{port};"
                declared += 1
        if declared != 1:
            fail(f"{port} is declared as an output {declared} times, and once is needed")

    # instances, assignments and where each net is read
    instances = {}
    readers = collections.defaultdict(list)
    for index, statement in enumerate(statements):
        assign = ASSIGN.match(statement[:-1]) if statement.endswith(";") else None
        if assign:
            readers[net_name(assign.group(2))].append((index, "assign", net_name(assign.group(1))))
            continue
        instance = INSTANCE.match(statement[:-1]) if statement.endswith(";") else None
        if not instance or instance.group(1) in KEYWORDS:
            continue
        master = instance.group(1)
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(instance.group(3))}
        instances[index] = (master, net_name(instance.group(2)), pins)
        for pin, net in pins.items():
            if net:
                readers[net].append((index, master, pin))

    # taps, fill and decaps have no function
    removed = set(index for index, (master, _, _) in instances.items() if PHYSICAL.match(master))

    # A lockup latch that only feeds scan inputs, and buffers to the outputs
    # made wires, does nothing while scan_en is low, but the checker finds no
    # partner for it in the RTL. Each such latch becomes a wire from D to Q.
    outputs = set()
    for statement in statements:
        declaration = re.match(r"^\s*output\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;$", statement)
        if declaration:
            outputs.add(declaration.group(1))

    def scan_only(net, driver, name):
        if re.sub(r"\[\d+\]$", "", net) in outputs:
            fail(f"latch {name} drives the output {net}")
        for reader, kind, pin in readers[net]:
            if reader == driver:
                continue
            if kind == "assign":
                if not any(re.match(rf"{re.escape(port)}(\[\d+\])?$", pin) for port in args.output_to_wire):
                    fail(f"latch {name} drives {pin}, which is not a scan output")
            elif (SCAN_FLOP.match(kind) and pin == "SI") or (LATCH.match(kind) and pin == "D"):
                continue
            elif BUFFER.match(kind) and pin == "A" and instances[reader][2].get("Y"):
                scan_only(instances[reader][2]["Y"], reader, name)
            else:
                fail(f"latch {name} drives pin {pin} of {instances[reader][1]}, which is not a scan input")

    bypassed = {}
    latches = [index for index, (master, _, _) in instances.items() if LATCH.match(master)]
    if latches and not args.bypass_lockups:
        fail(f"{len(latches)} latches, and --bypass-lockups is not given")
    for index in latches:
        master, name, pins = instances[index]
        if set(pins) != {"CLK", "D", "Q"} or not pins["D"] or not pins["Q"]:
            fail(f"latch {name} is not connected at CLK, D and Q")
        scan_only(pins["Q"], index, name)
        bypassed[pins["Q"]] = pins["D"]
        removed.add(index)

    def source_of(match):
        net = match.group(2).strip()
        if net not in bypassed:
            return match.group()
        seen = set()
        while net in bypassed:
            if net in seen:
                fail(f"latches in a loop at {net}")
            seen.add(net)
            net = bypassed[net]
        return match.group(1) + (f"{net} " if net.startswith("\\") else net)

    output = []
    for index, statement in enumerate(statements):
        if index in removed:
            continue
        declaration = WIRE.match(statement)
        if declaration and declaration.group(1).strip() in bypassed:
            continue
        if bypassed and (index in instances or ASSIGN.match(statement[:-1] if statement.endswith(";") else "")):
            statement = re.sub(rf"(\.\w+\s*\(\s*|=\s*)({NAME})(?=\s*[);])", source_of, statement)
        output.append(statement)

    with open(args.output, "w") as result:
        result.write("".join(output))
    physical = sum(1 for index in removed if PHYSICAL.match(instances[index][0]))
    print(f"equivalence netlist: {physical} taps, fill and decaps left out, {len(bypassed)} lockup latches "
          f"bypassed, {len(args.output_to_wire)} outputs made wires, in {args.output}")


if __name__ == "__main__":
    main()
