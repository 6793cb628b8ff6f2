#!/usr/bin/env python3
"""Writes a copy of the top's final netlist and parasitics in which one tile's clock pin is driven through a chain of delay cells, as a bad input for the flat timing script."""

import argparse
import re


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def fault_netlist(text, tile, cell, count):
    """Returns the netlist with the chain before the tile, and the name of the clock net that fed it."""
    instance = re.search(rf"^\s*lsc_tile\s+{re.escape(tile)}\s+\(.*?\);", text, re.MULTILINE | re.DOTALL)
    if not instance:
        raise SystemExit(f"flat timing fault: {tile} is not in the netlist")
    connection = re.search(r"\.clk\(\s*([A-Za-z_][\w$]*)\s*\)", instance.group(0))
    if not connection:
        raise SystemExit(f"flat timing fault: the clock pin of {tile} has no plain net")
    clock_net = connection.group(1)

    nets = [f"flat_fault_net{index}" for index in range(1, count + 1)]
    inputs = [clock_net] + nets[:-1]
    lines = [f" wire {net};" for net in nets]
    for index, (source, target) in enumerate(zip(inputs, nets), start=1):
        lines.append(f" {cell} flat_fault_delay{index} (.A({source}),")
        lines.append(f"    .Y({target}));")
    chain = "\n".join(lines) + "\n"

    start = instance.start() + connection.start(1)
    end = instance.start() + connection.end(1)
    text = text[:start] + nets[-1] + text[end:]
    return text[:instance.start()] + chain + text[instance.start():], clock_net


def fault_parasitics(text, tile, cell, count, clock_net):
    """Moves the old clock net's tile pin to the first delay cell and adds a short net between each pair."""
    names = dict((name, index) for index, name in re.findall(r"^(\*\d+) (\S+)$", text, re.MULTILINE))
    if clock_net not in names or tile not in names:
        raise SystemExit(f"flat timing fault: {clock_net} or {tile} is not in the parasitics' name map")
    tile_pin = f"{names[tile]}:clk"

    net = re.search(rf"^\*D_NET {re.escape(names[clock_net])} .*?^\*END$", text, re.MULTILINE | re.DOTALL)
    if not net or tile_pin not in net.group(0):
        raise SystemExit(f"flat timing fault: the parasitics of {clock_net} do not reach {tile}")
    section = net.group(0).replace(f"{tile_pin} I *D lsc_tile", f"flat_fault_delay1:A I *D {cell}")
    section = section.replace(tile_pin, "flat_fault_delay1:A")
    text = text[:net.start()] + section + text[net.end():]

    # each new net is 1 fF and 10 ohm
    sections = []
    for index in range(1, count + 1):
        driver = f"flat_fault_delay{index}:Y"
        if index < count:
            load = f"flat_fault_delay{index + 1}:A"
            load_cell = cell
        else:
            load = tile_pin
            load_cell = "lsc_tile"
        sections.append("\n".join([
            f"*D_NET flat_fault_net{index} 0.001",
            "*CONN",
            f"*I {driver} O *D {cell}",
            f"*I {load} I *D {load_cell}",
            "*CAP",
            f"1 {driver} 0.0005",
            f"2 {load} 0.0005",
            "*RES",
            f"1 {driver} {load} 10",
            "*END",
        ]))
    return text.rstrip("\n") + "\n\n" + "\n\n".join(sections) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default="u_tile3", help="tile instance whose clock is delayed")
    parser.add_argument("--cell", default="HB4xp67_ASAP7_75t_R", help="delay cell of the chain")
    parser.add_argument("--count", type=int, default=4, help="delay cells in the chain")
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("netlist_out")
    parser.add_argument("spef_out")
    arguments = parser.parse_args()

    netlist, clock_net = fault_netlist(read(arguments.netlist), arguments.tile, arguments.cell, arguments.count)
    spef = fault_parasitics(read(arguments.spef), arguments.tile, arguments.cell, arguments.count, clock_net)
    write(arguments.netlist_out, netlist)
    write(arguments.spef_out, spef)
    print(f"{arguments.tile}/clk now follows {arguments.count} {arguments.cell} after {clock_net}")


if __name__ == "__main__":
    main()
