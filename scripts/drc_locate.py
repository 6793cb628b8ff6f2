#!/usr/bin/env python3
"""Places the markers of a KLayout report database in the top cell of the
layout that was checked, and names the shapes under each: layer, the wire's
net or the instance that holds the shape."""

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_summary import STOCK_RULES, read_report, rule_of  # noqa: E402

LAYERS = {
    "nwell": (1, 0), "fin": (2, 0), "gate": (7, 0), "gcut": (10, 0), "active": (11, 0),
    "nselect": (12, 0), "pselect": (13, 0), "lig": (16, 0), "lisd": (17, 0), "v0": (18, 0),
    "m1": (19, 0), "m2": (20, 0), "v1": (21, 0), "v2": (25, 0), "m3": (30, 0),
    "v3": (35, 0), "m4": (40, 0), "v4": (45, 0), "m5": (50, 0), "v5": (55, 0),
    "m6": (60, 0), "v6": (65, 0), "m7": (70, 0), "v7": (75, 0), "m8": (80, 0),
    "v8": (85, 0), "m9": (90, 0), "v9": (95, 0), "sdt": (88, 0),
}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def layers_of(rule):
    names = [part.lower() for part in rule.split(".")]
    found = [name for name in names if name in LAYERS]
    number = re.match(r"[mv](\d)", names[0])
    # a via rule also reads the metal below and above it
    if number and names[0][0] == "v":
        level = int(number.group(1))
        found += [f"m{level}" if level else "m1", f"m{level + 1}"]
    return sorted(set(found)) or sorted(LAYERS)


def placements(layout, top, limit):
    where = collections.defaultdict(list)
    count = collections.Counter()
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell_index = iterator.inst_cell().cell_index()
        count[cell_index] += 1
        if len(where[cell_index]) < limit:
            path = [element.inst().property(1) or element.inst().cell.name
                    for element in iterator.path()]
            path.append(iterator.current_inst_element().inst().property(1)
                        or iterator.inst_cell().name)
            where[cell_index].append((iterator.trans() * iterator.inst_trans(), "/".join(path)))
        iterator.next()
    return where, count


def marker_boxes(value):
    numbers = [float(number) for number in NUMBER.findall(value.split(":", 1)[-1])]
    xs, ys = numbers[0::2], numbers[1::2]
    if not xs:
        return None
    return db.DBox(min(xs), min(ys), max(xs), max(ys))


def shapes_near(layout, top, box, layer_names, margin):
    found = []
    search = box.enlarged(margin, margin)
    for name in layer_names:
        index = layout.find_layer(*LAYERS[name])
        if index is None:
            continue
        iterator = top.begin_shapes_rec_touching(index, search)
        while not iterator.at_end():
            shape = iterator.shape()
            owner = "/".join(element.inst().property(1) or element.inst().cell.name
                             for element in iterator.path())
            owner = owner or "top"
            net = shape.property(1)
            extent = iterator.trans() * shape.bbox()
            found.append((name, owner, iterator.cell().name, net,
                          extent.transformed(db.CplxTrans(layout.dbu))))
            iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--gds", required=True, help="the layout that the deck read")
    parser.add_argument("--rule", action="append", help="rules to place (default: those outside the stock list)")
    parser.add_argument("--limit", type=int, default=20, help="markers shown for each rule")
    parser.add_argument("--places", type=int, default=3, help="placements shown for a marker inside a cell")
    parser.add_argument("--margin", type=float, default=0.02, help="um around a marker")
    args = parser.parse_args()

    top_name, categories, _, _, _ = read_report(args.report)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(top_name)
    if top is None:
        print(f"drc locate: no cell {top_name} in {args.gds}")
        sys.exit(1)
    where, count = placements(layout, top, args.places)

    wanted = set(args.rule or [])
    shown = collections.Counter()
    category_rule = {name: rule_of(name, text) for name, text in categories.items()}
    for _, element in ElementTree.iterparse(args.report):
        if element.tag != "item":
            continue
        name = (element.findtext("category") or "").strip("'")
        rule = category_rule.get(name)
        cell_name = element.findtext("cell") or ""
        values = [value.text or "" for value in element.iter("value")]
        element.clear()
        if rule is None or (wanted and rule not in wanted) or (not wanted and rule in STOCK_RULES):
            continue
        shown[rule] += 1
        if shown[rule] > args.limit:
            continue
        base, _, variant = cell_name.partition(":")
        cell = layout.cell(base)
        if cell is None:
            print(f"{rule}: marker in unknown cell {cell_name}")
            continue
        if cell.cell_index() == top.cell_index():
            frames = [(db.ICplxTrans(), "top")]
        else:
            frames = [(trans, path) for trans, path in where[cell.cell_index()]
                      if not variant or str(trans).split()[0] == variant]
        for value in values:
            box = marker_boxes(value)
            if box is None:
                continue
            print(f"{rule} in {cell_name} ({count[cell.cell_index()] or 1} placements): {value}")
            for trans, path in frames[:args.places]:
                placed = box.transformed(db.CplxTrans(layout.dbu) * trans * db.CplxTrans(layout.dbu).inverted())
                print(f"  at {placed} via {path}")
                for layer, owner, holder, net, extent in shapes_near(layout, top, placed, layers_of(rule), args.margin):
                    print(f"    {layer:<6} {extent}  in {owner} ({holder})" + (f" net {net}" if net else ""))
    for rule, total in sorted(shown.items()):
        print(f"{rule}: {total} markers, {min(total, args.limit)} shown")


if __name__ == "__main__":
    main()
