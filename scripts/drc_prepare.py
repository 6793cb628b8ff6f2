#!/usr/bin/env python3
"""Readies one run of the flow's ASAP7 KLayout deck: a copy of the deck with
the run's thread count, and a copy of the GDS with pin shapes added to the
drawn layers that the deck reads."""

import argparse
import datetime
import hashlib
import os
import re
import sys

import klayout.db as db

LAYER_ENTRY = re.compile(r"'(\w+)(\.PIN)? : (\d+)/(\d+)'")


def could_not_run(text):
    print(f"drc prepare: FAIL ({text})")
    sys.exit(1)


def set_once(text, pattern, replacement, rules):
    matches = re.findall(pattern, text, re.MULTILINE)
    if len(matches) != 1:
        could_not_run(f"{rules} has {len(matches)} lines like {pattern}, not one")
    return re.sub(pattern, replacement, text, flags=re.MULTILINE), matches[0]


def read_deck(rules):
    try:
        with open(rules, newline="") as source:
            return source.read()
    except OSError as error:
        could_not_run(f"no deck: {error}")


def write_deck(text, threads, tiles, path, name):
    text, own_threads = set_once(text, r"^threads\(\d+\)(?=\r?$)", f"threads({threads})", name)
    if tiles:
        size, border = tiles
        text, _ = set_once(text, r"^deep(?=\r?$)", "", name)
        text, _ = set_once(text, r"^tiles\([^)]*\)(?=\r?$)", f"tiles({size}.um)", name)
        text, _ = set_once(text, r"^tile_borders\([^)]*\)(?=\r?$)", f"tile_borders({border}.um)", name)
    modes = re.findall(r"^(deep|flat|tiles\([^)\r\n]*\)|tile_borders\([^)\r\n]*\))(?=\r?$)", text, re.MULTILINE)
    with open(path, "w", newline="") as deck:
        deck.write(text)

    # of deep, flat and tiles, the last line wins
    switches = [mode for mode in modes if not mode.startswith("tile_borders")]
    mode = switches[-1].split("(")[0] if switches else "flat"
    rule_count = len(re.findall(r"\.output\(", text))
    print(f"deck: {path}, {rule_count} outputs, {'tiled' if mode == 'tiles' else mode} mode "
          f"({', '.join(modes)}), threads {threads} (the deck's own: {own_threads})")


# A rule left out keeps its line numbers: its lines are blanked.
def leave_out(text, rules, name):
    lines = text.splitlines(keepends=True)
    blanked = []
    for rule in rules:
        pattern = re.compile(r"\.output\(\s*\"" + re.escape(rule) + r"\"")
        found = [index for index, line in enumerate(lines) if pattern.search(line)]
        if not found:
            could_not_run(f"no rule {rule} in {name}")
        blanked += found
    return blank(lines, blanked, f"left out: {', '.join(rules)}")


def start_at(text, rule, name):
    lines = text.splitlines(keepends=True)
    pattern = re.compile(r"\.output\(\s*\"" + re.escape(rule) + r"\"")
    first = next((index for index, line in enumerate(lines) if pattern.search(line)), None)
    if first is None:
        could_not_run(f"no rule {rule} in {name}")
    blanked = [index for index, line in enumerate(lines[:first]) if ".output(" in line]
    return blank(lines, blanked, f"left out: every rule before {rule}")


def blank(lines, blanked, note):
    for index in blanked:
        lines[index] = "\r\n" if lines[index].endswith("\r\n") else "\n"
    print(f"{note} ({len(blanked)} lines of the deck)")
    return "".join(lines)


# pin layers and the drawn layer of each, from the platform's LEF/DEF map
def pin_layers(technology):
    try:
        with open(technology) as source:
            text = source.read()
    except OSError as error:
        could_not_run(f"no layer map: {error}")
    drawn = {}
    pins = {}
    for name, pin, layer, datatype in LAYER_ENTRY.findall(text):
        if pin:
            pins[name] = (int(layer), int(datatype))
        else:
            drawn[name] = (int(layer), int(datatype))
    pairs = {pins[name]: drawn[name] for name in pins if name in drawn}
    if not pairs:
        could_not_run(f"no pin layers in {technology}")
    return pairs


def fold_pins(layout, pairs):
    top = layout.top_cell()
    solid = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    folded = 0
    uncovered = []
    for (pin_layer, pin_type), (layer, datatype) in sorted(pairs.items()):
        pin_index = layout.find_layer(pin_layer, pin_type)
        if pin_index is None:
            continue
        drawn_index = layout.layer(layer, datatype)
        pins = db.Region(top.begin_shapes_rec(pin_index))
        metal = db.Region(top.begin_shapes_rec(drawn_index))
        for polygon in (pins - metal).each():
            uncovered.append((f"{layer}/{datatype}", polygon.bbox()))
        for cell in layout.each_cell():
            for shape in cell.shapes(pin_index).each(solid):
                cell.shapes(drawn_index).insert(shape)
                folded += 1
    return folded, uncovered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True, help="the platform's deck")
    parser.add_argument("--technology", help="KLayout technology with the layer map "
                        "(default: the one beside the deck)")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--tiles", nargs=2, type=int, metavar=("SIZE", "BORDER"),
                        help="tiled mode, flat within tiles of SIZE um with BORDER um around each, "
                        "instead of the deck's deep mode")
    parser.add_argument("--leave-out", action="append", default=[], metavar="RULE",
                        help="rule whose lines are taken out of the deck")
    parser.add_argument("--first-rule", metavar="RULE",
                        help="run the deck from this rule on, leaving out the rules above it")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="expected top cell")
    parser.add_argument("--out", required=True, help="folder of the run")
    args = parser.parse_args()

    platform = os.path.dirname(os.path.dirname(os.path.abspath(args.rules)))
    technology = args.technology or os.path.join(platform, "KLayout", "asap7.lyt")
    os.makedirs(args.out, exist_ok=True)
    text = read_deck(args.rules)
    if args.leave_out:
        text = leave_out(text, args.leave_out, args.rules)
    if args.first_rule:
        text = start_at(text, args.first_rule, args.rules)
    write_deck(text, args.threads, args.tiles, os.path.join(args.out, "asap7.lydrc"), args.rules)

    if not os.path.isfile(args.gds):
        could_not_run(f"no GDS at {args.gds}")
    with open(args.gds, "rb") as source:
        digest = hashlib.md5(source.read()).hexdigest()
    written = datetime.datetime.fromtimestamp(os.path.getmtime(args.gds), datetime.timezone.utc)
    print(f"gds: {args.gds}, {os.path.getsize(args.gds)} bytes, written {written:%Y-%m-%d %H:%M:%S} UTC, md5 {digest}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        could_not_run(f"{args.gds} does not read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        could_not_run(f"top cells of {args.gds} are {tops}, not {args.top}")

    pairs = pin_layers(technology)
    folded, uncovered = fold_pins(layout, pairs)
    print(f"layout: {args.gds}, top {args.top}, {layout.cells()} cells; "
          f"{folded} pin shapes added to their drawn layers, {len(uncovered)} of them "
          f"not already within drawn metal")
    scale = db.CplxTrans(layout.dbu)
    for name, box in uncovered[:20]:
        print(f"  pin alone on {name} at {box.transformed(scale)}")
    layout.write(os.path.join(args.out, "layout.gds"))


if __name__ == "__main__":
    main()
