#!/usr/bin/env python3
"""Writes the notes of the hand-off folder: every view with its size, its read-back and its limits."""

import argparse
import os
import re
import sys
import time

KINDS = [
    (".gds", "layout, copy of the final GDS"),
    ("_pg.v", "final netlist with supply pins, taps, fill and decaps"),
    (".v", "final netlist without supply pins and without physical-only cells"),
    (".lef", "abstract: size, pins, obstructions"),
    ("_SS.lib", "timing model, SS (0.63 V, 100 C)"),
    ("_FF.lib", "timing model, FF"),
    ("_TT.lib", "timing model, TT"),
    ("_SS.spef", "parasitics for SS"),
    ("_FF.spef", "parasitics for FF"),
    ("_TT.spef", "parasitics for TT"),
    ("_func.sdc", "constraints, func mode"),
    ("_shift.sdc", "constraints, shift mode"),
    ("_bist.sdc", "constraints, bist mode"),
    ("_scan.csv", "scan chains: ports, lengths, clocks, lockup latches, polarity"),
    ("_scan_order.csv", "scan chain order, flop by flop"),
    ("_bist.txt", "BIST access: TAP instructions, AHB-Lite sequence, result and fail map"),
]


def size_text(path):
    size = os.path.getsize(path)
    for unit, scale in (("GB", 1e9), ("MB", 1e6), ("kB", 1e3)):
        if size >= scale:
            return f"{size / scale:.1f} {unit}"
    return f"{size} B"


def pins_without_arcs(path):
    """Signal pins of a Liberty cell that have no timing group."""
    names = []
    stack = []
    with open(path) as handle:
        for line in handle:
            opened = re.match(r"\s*(pin|pg_pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", line)
            if opened:
                stack.append([opened.group(1), opened.group(2), False, 0])
            if stack:
                if re.match(r"\s*timing\s*\(", line):
                    stack[-1][2] = True
                stack[-1][3] += line.count("{") - line.count("}")
                if stack[-1][3] <= 0:
                    kind, name, timed, _ = stack.pop()
                    if kind == "pin" and not timed:
                        names.append(name)
    return names


def compress(names):
    groups = {}
    for name in names:
        found = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        groups.setdefault(base, []).append(bit)
    parts = []
    for base, bits in groups.items():
        bits = sorted(bit for bit in bits if bit is not None)
        parts.append(f"{base}[{','.join(map(str, bits))}]" if bits else base)
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--level", nargs=3, action="append", metavar=("DESIGN", "FOLDER", "WORK"), required=True)
    parser.add_argument("--ports-table", required=True)
    args = parser.parse_args()

    lines = [
        "cuphea_lsc hand-off views",
        "",
        "The tile lsc_tile is hardened once and placed eight times in the block cuphea_lsc; the chip places",
        "72 copies of cuphea_lsc. Every view below was written by make handoff from the final databases and",
        "read back by the tool that uses it. Nothing here is committed.",
        f"Written {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}.",
    ]
    missing = []
    for design, folder, work in args.level:
        lines += ["", design, "-" * len(design), ""]
        readback = {}
        table = os.path.join(work, "readback.tsv")
        if os.path.isfile(table):
            with open(table) as handle:
                for row in handle:
                    name, verdict, detail = row.rstrip("\n").split("\t", 2)
                    readback[name] = (verdict, detail)
        else:
            missing.append(table)
        lines.append(f"{'file':<32} {'size':>9}  content")
        files = set(os.listdir(folder))
        listed = set()
        for suffix, content in KINDS:
            name = design + suffix
            if name not in files:
                if suffix in (".gds", ".v", "_pg.v", ".lef", "_SS.lib", "_FF.lib", "_TT.lib", "_SS.spef",
                              "_FF.spef", "_TT.spef", "_func.sdc", "_scan.csv"):
                    missing.append(os.path.join(folder, name))
                continue
            listed.add(name)
            lines.append(f"{name:<32} {size_text(os.path.join(folder, name)):>9}  {content}")
        for name in sorted(files - listed):
            lines.append(f"{name:<32} {size_text(os.path.join(folder, name)):>9}  (not described)")
        lines += ["", "Read-back:"]
        for name, (verdict, detail) in readback.items():
            lines.append(f"  {name}: {verdict}, {detail}")
        for corner in ("SS", "FF", "TT"):
            library = os.path.join(folder, f"{design}_{corner}.lib")
            if os.path.isfile(library):
                bare = pins_without_arcs(library)
                lines.append(f"  {design}_{corner}.lib: {len(bare)} signal pins without an arc"
                             + (f" ({compress(bare)})" if bare else ""))

    lines += [
        "",
        "Limits",
        "------",
        "",
        "The tables (fakeregfile_128x64) have only a typical Liberty view. Every timing view of cuphea_lsc",
        "at SS and FF takes that view with the 10% derate of the constraints, so each figure of the top that",
        "passes a table is an estimate. The port table marks those with *.",
        "",
        "The extraction rules of the kit hold one model, so the SS, FF and TT parasitics are one extraction",
        "written three times. The corners differ only in their Liberty views.",
        "",
        "The timing models carry the constraints' derates (5%, 10% on the tables) in their setup, hold and",
        "pulse-width checks, but not in their clock-to-output arcs, which the router writes at nominal",
        "delay. A session that reads a model must apply the design-wide 5% derate (0.95 early, 1.05 late)",
        "to its delays and must not derate its checks. cuphea_lsc's model is made",
        "from the func constraints, so the scan ports, constant there, have no arcs, and it is no",
        "shift-mode model. The tile's models are made from the tile flow's constraints, with scan_en free.",
        "",
        "The constraints count port budgets from one register of the routed tree (-reference_pin), chosen",
        "nearest the mean clock arrival at SS and FF together. They hold for the routed netlist with",
        "propagated clocks, not for a netlist without a tree. The driving cells name no library, so they",
        "resolve at any corner.",
        "",
        "cuphea_lsc's abstract carries VDD and VSS at the 48 bump sites of the 50 um checkerboard: at each",
        "site the M9 and M8 straps of its net under the 16 um pad, one port a site. Every feed point of the",
        "drop analysis (bump_sources.toml) lies on a pin of its net. The obstructions cover M1 to M9 over",
        "the whole outline, pins included, and are cut to the outline.",
        "",
        f"Port timing of the model against the routed top: {os.path.basename(args.ports_table)}.",
    ]
    if missing:
        print(f"handoff notes: FAIL (missing {', '.join(missing)})")
        sys.exit(1)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff notes: {args.output}")


if __name__ == "__main__":
    main()
