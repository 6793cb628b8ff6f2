#!/usr/bin/env python3
"""Holds the SLVT share of a flat ASAP7 netlist to the specification's Vt mix target."""

import argparse
import collections
import glob
import os
import re
import sys

SLVT_LIMIT_PCT = 28.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam",
}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9][0-9_]*(?:'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)?|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>[()\[\]{},;.:#=+\-*/!~&|^<>?@])
""", re.VERBOSE | re.DOTALL)


def could_not_run(text):
    print(f"vt share check: FAIL (could not run: {text})")
    sys.exit(2)


def read_cell_names(platform):
    flavour_of = {}
    pattern = os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")
    for path in sorted(glob.glob(pattern)):
        match = re.match(r"asap7sc7p5t_28_([A-Z]+)_1x_", os.path.basename(path))
        if not match or match.group(1) not in FLAVOURS:
            continue
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    flavour_of[words[1]] = FLAVOURS[match.group(1)]
    if set(flavour_of.values()) != set(FLAVOURS.values()):
        could_not_run(f"the cell LEFs of all three flavours are not in {platform}/lef")
    return flavour_of


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            could_not_run(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind in ("name", "escaped", "number", "string", "symbol"):
            tokens.append((kind, match.group(), line))
        elif kind == "directive" and not match.group().startswith(("`timescale", "`default_nettype")):
            could_not_run(f"{path}:{line}: compiler directive {match.group().split()[0]}")
        line += match.group().count("\n")
        position = match.end()
    return tokens


def statements(tokens, path):
    current = []
    depth = 0
    for token in tokens:
        kind, text, line = token
        if text in ("(", "[", "{"):
            depth += 1
        elif text in (")", "]", "}"):
            depth -= 1
            if depth < 0:
                could_not_run(f"{path}:{line}: unbalanced {text}")
        if depth == 0 and kind == "name" and text == "endmodule":
            if current:
                could_not_run(f"{path}:{line}: statement without a semicolon before endmodule")
            yield [token]
            continue
        if depth == 0 and text == ";":
            yield current
            current = []
            continue
        current.append(token)
    if current or depth:
        could_not_run(f"{path}: the file ends inside a statement")


def count_instances(statement, path):
    """Returns the master and the number of instances of one instance statement."""
    kind, master, line = statement[0]
    position = 1
    if position < len(statement) and statement[position][1] == "#":
        position += 1
        if position >= len(statement) or statement[position][1] != "(":
            could_not_run(f"{path}:{line}: unreadable parameters of {master}")
        position = skip_group(statement, position, path)
    count = 0
    while True:
        if position >= len(statement) or statement[position][0] not in ("name", "escaped"):
            could_not_run(f"{path}:{line}: no instance name after {master}")
        position += 1
        if position < len(statement) and statement[position][1] == "[":
            position = skip_group(statement, position, path)
        if position >= len(statement) or statement[position][1] != "(":
            could_not_run(f"{path}:{line}: no connections for an instance of {master}")
        position = skip_group(statement, position, path)
        count += 1
        if position == len(statement):
            return master, count
        if statement[position][1] != ",":
            could_not_run(f"{path}:{line}: unreadable text after an instance of {master}")
        position += 1


def skip_group(statement, position, path):
    depth = 0
    for index in range(position, len(statement)):
        text = statement[index][1]
        if text in ("(", "[", "{"):
            depth += 1
        elif text in (")", "]", "}"):
            depth -= 1
            if depth == 0:
                return index + 1
    could_not_run(f"{path}:{statement[position][2]}: unbalanced brackets")


def read_netlist(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        could_not_run(str(error))

    modules = []
    masters = collections.Counter()
    inside = False
    for statement in statements(tokenize(text, path), path):
        if not statement:
            continue
        kind, first, line = statement[0]
        if first == "module":
            if inside:
                could_not_run(f"{path}:{line}: module inside a module")
            if len(statement) < 2:
                could_not_run(f"{path}:{line}: module without a name")
            modules.append(statement[1][1])
            inside = True
        elif first == "endmodule":
            if not inside:
                could_not_run(f"{path}:{line}: endmodule outside a module")
            inside = False
        elif not inside:
            could_not_run(f"{path}:{line}: {first} outside a module")
        elif first in DECLARATIONS:
            continue
        elif kind in ("name", "escaped"):
            master, count = count_instances(statement, path)
            masters[master] += count
        else:
            could_not_run(f"{path}:{line}: unreadable statement at {first}")
    if inside:
        could_not_run(f"{path}: the last module has no endmodule")
    if len(modules) != 1:
        could_not_run(f"{path} holds {len(modules)} modules, and the check needs one flat module")
    return modules[0], masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the asap7 platform folder of the flow")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT,
                        help="highest SLVT share in percent of the cells (default %(default)s)")
    parser.add_argument("--macro", action="append", default=[],
                        help="a macro or hardened block of the level, counted apart (repeatable)")
    parser.add_argument("netlist", help="flat Verilog netlist, synthesized or written from the layout")
    args = parser.parse_args()

    flavour_of = read_cell_names(args.platform)
    module, masters = read_netlist(args.netlist)

    macros = {master: masters.pop(master) for master in args.macro if master in masters}
    missing = [master for master in args.macro if master not in macros]
    if missing:
        could_not_run(f"{module} has no instance of the named macro {', '.join(missing)}")
    unknown = sorted(master for master in masters if master not in flavour_of)
    if unknown:
        shown = ", ".join(unknown[:5]) + (f" and {len(unknown) - 5} more" if len(unknown) > 5 else "")
        could_not_run(f"{module} has cells that are not ASAP7 cells of R, L or SL: {shown}")

    counts = collections.Counter()
    physical = 0
    for master, count in masters.items():
        if PHYSICAL.match(master):
            physical += count
        else:
            counts[flavour_of[master]] += count
    total = sum(counts.values())
    if total == 0:
        could_not_run(f"{module} has no logic cell")

    print(f"netlist    {args.netlist}")
    print(f"module     {module}")
    print(f"cells      {total} ({physical} taps, fill and decaps left out)")
    for master, count in sorted(macros.items()):
        print(f"macro      {master}: {count}, counted apart")
    print()
    print(f"{'flavour':<10}{'cells':>8}{'share':>9}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<10}{counts[flavour]:>8}{100.0 * counts[flavour] / total:>8.1f}%")
    print()

    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print(f"vt share check: FAIL (SLVT {share:.1f}% of {total} cells, above {args.limit:g}%)")
        sys.exit(1)
    print(f"vt share check: PASS (SLVT {share:.1f}% of {total} cells, at most {args.limit:g}%)")


if __name__ == "__main__":
    main()
