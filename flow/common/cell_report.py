#!/usr/bin/env python3
"""Counts the cells of a flat ASAP7 netlist or DEF by kind and threshold voltage."""

import argparse
import collections
import glob
import os
import re
import sys

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(platform):
    sizes = {}
    pattern = os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")
    files = glob.glob(pattern)
    if not files:
        sys.exit(f"cell_report: no cell LEF matches {pattern}")
    for path in files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def kind_of(cell):
    if re.match(r"^(DFF|SDF)", cell):
        return "flop"
    if re.match(r"^(DHL|DLL)", cell):
        return "latch"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"^(BUF|HB)", cell):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith("TIE"):
        return "tie"
    if PHYSICAL.match(cell):
        return "physical"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the asap7 platform folder of the flow")
    parser.add_argument("netlist", help="Verilog netlist, or DEF if the name ends in .def")
    args = parser.parse_args()

    sizes = read_sizes(args.platform)
    if args.netlist.endswith(".def"):
        instance = re.compile(r"^\s*-\s+\S+\s+([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\b")
    else:
        instance = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+(\\\S+|\S+)\s*\(")
    cells = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                cells[match.group(1)] += 1
    if not cells:
        sys.exit(f"cell_report: no ASAP7 cell in {args.netlist}")
    missing = sorted(cell for cell in cells if cell not in sizes)
    if missing:
        sys.exit(f"cell_report: no size for {', '.join(missing)}")

    by_kind = collections.Counter()
    area_by_kind = collections.Counter()
    by_vt = collections.Counter()
    for cell, count in cells.items():
        kind = kind_of(cell)
        by_kind[kind] += count
        area_by_kind[kind] += count * sizes[cell]
        if kind != "physical":
            by_vt[VT_NAMES[cell.rsplit("_", 1)[1]]] += count
    total = sum(cells.values())
    logical = sum(by_vt.values())
    area = sum(area_by_kind.values())

    print(f"netlist    {args.netlist}")
    print(f"cells      {total}")
    print(f"area       {area:.1f} um2")
    print()
    print(f"{'kind':<12}{'cells':>8}{'area um2':>12}")
    for kind in ("flop", "latch", "clock gate", "logic", "buffer", "inverter", "tie", "physical"):
        if by_kind[kind]:
            print(f"{kind:<12}{by_kind[kind]:>8}{area_by_kind[kind]:>12.1f}")
    print()
    print(f"{'threshold':<12}{'cells':>8}{'share':>8}   (taps and fill left out)")
    for vt in ("RVT", "LVT", "SLVT"):
        print(f"{vt:<12}{by_vt[vt]:>8}{100.0 * by_vt[vt] / logical:>7.1f}%")


if __name__ == "__main__":
    main()
