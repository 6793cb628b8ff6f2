#!/usr/bin/env python3
"""Counts a layout's pins by edge and layer from its DEF."""

import argparse
import re
import sys
from collections import defaultdict

EDGES = ("west", "east", "south", "north")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def rotate(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orientation]


def read_pins(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise DefError("no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in re.split(r"\n(?=    - )", section.group(2).strip("\n")):
        name = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not name:
            raise DefError(f"unread pin entry: {entry[:60]!r}")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        ports = entry.split("+ PORT")[1:] or [entry]
        shapes = []
        for port in ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers or place.group(3) not in ORIENTATIONS:
                raise DefError(f"pin {name.group(1)} has a port without a place or a layer")
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                ax, ay = rotate(x0, y0, place.group(3))
                bx, by = rotate(x1, y1, place.group(3))
                shapes.append((layer, [(origin_x + min(ax, bx)) / scale, (origin_y + min(ay, by)) / scale,
                                       (origin_x + max(ax, bx)) / scale, (origin_y + max(ay, by)) / scale]))
        pins.append({
            "name": name.group(1),
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })

    if len(pins) != int(section.group(1)):
        raise DefError(f"PINS declares {section.group(1)} pins and {len(pins)} were read")
    return box, pins


def edge_of(shape, die, tolerance):
    x0, y0, x1, y1 = shape
    touches = []
    if x0 - die[0] <= tolerance:
        touches.append("west")
    if die[2] - x1 <= tolerance:
        touches.append("east")
    if y0 - die[1] <= tolerance:
        touches.append("south")
    if die[3] - y1 <= tolerance:
        touches.append("north")
    return touches


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tolerance", type=float, default=0.1, help="um between a pin and its edge")
    parser.add_argument("--split", action="append", default=[], metavar="PREFIX=PARTS",
                        help="count the ports of a prefix in equal parts of each bus, for example lane_=8")
    options = parser.parse_args()

    splits = {}
    for text in options.split:
        prefix, _, parts = text.partition("=")
        if not prefix or not parts.isdigit() or int(parts) < 1:
            print(f"pin map: FAIL (could not run: --split {text} is not PREFIX=PARTS)")
            return 2
        splits[prefix] = int(parts)

    try:
        die, pins = read_pins(options.def_file)
    except (OSError, DefError) as error:
        print(f"pin map: FAIL (could not run: {error})")
        return 2

    width, height = die[2] - die[0], die[3] - die[1]
    print(f"outline {width:.3f} x {height:.3f} um, {len(pins)} pins")

    # each signal pin on exactly one edge
    placed = []
    problems = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"{pin['name']} has {len(pin['shapes'])} shapes")
            continue
        layer, shape = pin["shapes"][0]
        touches = edge_of(shape, die, options.tolerance)
        if len(touches) != 1:
            problems.append(f"{pin['name']} on {'no edge' if not touches else ' and '.join(touches)}")
            continue
        edge = touches[0]
        along = (shape[1] + shape[3]) / 2 if edge in ("west", "east") else (shape[0] + shape[2]) / 2
        placed.append((pin, edge, layer, along))

    by_edge = defaultdict(int)
    for pin, edge, layer, along in placed:
        by_edge[(edge, layer)] += 1
    print()
    print(f"{'edge':8} {'layer':6} {'pins':>6}")
    for edge in EDGES:
        for (side, layer), count in sorted(by_edge.items()):
            if side == edge:
                print(f"{edge:8} {layer:6} {count:6d}")
    print(f"{'all':8} {'':6} {len(placed):6d}")

    # supply pins by net and layer
    print()
    print(f"{'net':8} {'layer':6} {'shapes':>6}  edges")
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = defaultdict(lambda: [0, set()])
        for layer, shape in pin["shapes"]:
            layers[layer][0] += 1
            layers[layer][1].update(edge_of(shape, die, options.tolerance) or ["inside"])
        for layer in sorted(layers):
            count, edges = layers[layer]
            print(f"{pin['name']:8} {layer:6} {count:6d}  {', '.join(sorted(edges))}")

    # port groups along each edge, and equal parts of the split buses
    widths = defaultdict(int)
    for pin in pins:
        widths[base_name(pin["name"])] += 1
    part_of = {}
    for name, width in sorted(widths.items()):
        prefix = next((prefix for prefix in splits if name.startswith(prefix)), None)
        if prefix is None:
            continue
        if width % splits[prefix]:
            problems.append(f"{name} has {width} bits, not a multiple of {splits[prefix]}")
            continue
        part_of[name] = (prefix, width // splits[prefix])

    groups = {}
    parts = {}
    for pin, edge, layer, along in placed:
        name = base_name(pin["name"])
        span = groups.setdefault((edge, layer, name), {"direction": pin["direction"].lower(), "along": []})
        span["along"].append(along)
        if name not in part_of:
            continue
        prefix, per_part = part_of[name]
        index = bit_of(pin["name"]) // per_part
        parts.setdefault((prefix, index, edge, layer), []).append(along)

    print()
    print(f"{'edge':8} {'layer':6} {'ports':18} {'dir':7} {'pins':>5}  along the edge (um)")
    for edge in EDGES:
        rows = sorted((min(group["along"]), key, group) for key, group in groups.items() if key[0] == edge)
        for low, (side, layer, name), group in rows:
            high = max(group["along"])
            span = f"{low:.1f}" if len(group["along"]) == 1 else f"{low:.1f} to {high:.1f}"
            print(f"{edge:8} {layer:6} {name:18} {group['direction']:7} {len(group['along']):5d}  {span}")

    if parts:
        print()
        print(f"{'ports':10} {'part':>4} {'edge':8} {'layer':6} {'pins':>5}  along the edge (um)")
        for (prefix, index, edge, layer), along in sorted(parts.items()):
            print(f"{prefix + '*':10} {index:4d} {edge:8} {layer:6} {len(along):5d}  "
                  f"{min(along):.1f} to {max(along):.1f}")

    print()
    if problems:
        for text in problems:
            print(f"problem: {text}")
        print(f"pin map: FAIL ({len(problems)} problems)")
        return 1
    print(f"pin map: PASS ({len(placed)} signal pins, each on one edge)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
