#!/usr/bin/env python3
"""Holds the top's placed layout and flow settings to its floorplan rules."""

import argparse
import re
import sys

TILES = 8
WEST_STRIP_UM = (3.0, 6.0)
SOUTH_STRIP_UM = (4.0, 7.0)
CHANNEL_UM = (1.0, 12.0)
TABLE_GAP_UM = 20.0
CLOCK_CORNER_UM = 5.0
EDGE_UM = 0.5
TOP_SIGNAL_LAYER = 7
SOUTH_PREFIXES = ("ahb_", "tap_", "scan_")
SOUTH_PORTS = ("hclk", "hresetn", "tck", "rst_n")


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def cannot_run(text):
    print(f"FAIL  {text}")
    print("top floorplan check: FAIL (could not run)")
    sys.exit(2)


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        cannot_run(f"layer {name} is not a metal layer")
    return int(match.group(1))


def read_def(path):
    """Die, components, pins and the nets of the ports from a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        cannot_run(f"{path} has no units or die area")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()]}

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        cannot_run(f"{path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), int(match.group(3)) / scale,
                                int(match.group(4)) / scale, match.group(5))
    layout["components"] = components

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        cannot_run(f"{path} has no PINS section")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name.group(1).replace("\\", "")] = (
            layer.group(1) if layer else None,
            (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None)
    layout["pins"] = pins

    port_cells = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            ports = re.findall(r"\(\s*PIN\s+(\S+)\s*\)", entry)
            if ports:
                cells = [cell.replace("\\", "") for cell in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", entry)
                         if cell != "PIN"]
                for port in ports:
                    port_cells[port.replace("\\", "")] = cells
    layout["port_cells"] = port_cells
    return layout


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the top's flow settings (config.mk)")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed layout as DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the tile and the table")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
        sizes = read_macro_sizes(arguments.lef)
        layout = read_def(arguments.def_file)
    except OSError as error:
        cannot_run(str(error))
    for macro in ("lsc_tile", "fakeregfile_128x64"):
        if macro not in sizes:
            cannot_run(f"no size of {macro} in {' '.join(arguments.lef)}")

    check = Check()
    components = layout["components"]
    pins = layout["pins"]
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    print(f"die {die_x1 - die_x0:.1f} x {die_y1 - die_y0:.1f} um")

    # tiles in one column at the west edge, tile 0 southmost, all R0
    tile_width, tile_height = sizes["lsc_tile"]
    tiles = []
    for index in range(TILES):
        name = f"u_tile{index}"
        if name not in components or components[name][0] != "lsc_tile":
            check.report(False, f"tile {name} is placed")
            continue
        _, x, y, orient = components[name]
        tiles.append((index, x, y))
        check.report(orient == "N", f"{name} in R0 (found {orient})")
    if len(tiles) == TILES:
        columns = {round(x, 3) for _, x, _ in tiles}
        check.report(len(columns) == 1, f"tiles in one column (x {sorted(columns)})")
        order = [index for index, _, _ in sorted(tiles, key=lambda tile: tile[2])]
        check.report(order == list(range(TILES)), f"tiles from south to north in order {order}")
        west = tiles[0][1] - die_x0
        check.report(WEST_STRIP_UM[0] <= west <= WEST_STRIP_UM[1],
                     f"west strip {west:.2f} um within {WEST_STRIP_UM}")
        south = tiles[0][2] - die_y0
        check.report(SOUTH_STRIP_UM[0] <= south <= SOUTH_STRIP_UM[1],
                     f"south strip {south:.2f} um within {SOUTH_STRIP_UM}")
        for (lower, _, y0), (upper, _, y1) in zip(tiles, tiles[1:]):
            channel = y1 - y0 - tile_height
            check.report(CHANNEL_UM[0] <= channel <= CHANNEL_UM[1],
                         f"channel between u_tile{lower} and u_tile{upper} {channel:.2f} um within {CHANNEL_UM}")
        column_east = tiles[0][1] + tile_width
        check.report(column_east < die_x1, f"strip east of the column, {die_x1 - column_east:.1f} um wide")

    # tables beside their tiles, pins on the west edge facing the tile
    table_width, table_height = sizes["fakeregfile_128x64"]
    for index in range(TILES):
        name = f"u_ptab{index}.u_ram"
        if name not in components or components[name][0] != "fakeregfile_128x64":
            check.report(False, f"table {name} is placed")
            continue
        _, x, y, orient = components[name]
        check.report(orient == "N", f"{name} in R0, pins west (found {orient})")
        if len(tiles) == TILES:
            _, tile_x, tile_y = tiles[index]
            gap = x - (tile_x + tile_width)
            check.report(0 <= gap <= TABLE_GAP_UM, f"{name} {gap:.2f} um east of u_tile{index}")
            beside = tile_y <= y and y + table_height <= tile_y + tile_height
            check.report(beside, f"{name} within the height of u_tile{index}")

    # pin sides
    def side(position):
        x, y = position
        if x - die_x0 <= EDGE_UM:
            return "west"
        if die_x1 - x <= EDGE_UM:
            return "east"
        if y - die_y0 <= EDGE_UM:
            return "south"
        if die_y1 - y <= EDGE_UM:
            return "north"
        return "inside"

    unplaced = [name for name, (_, position) in pins.items() if position is None]
    check.report(not unplaced, f"every port placed ({len(unplaced)} not)")
    placed = {name: value for name, value in pins.items() if value[1] is not None}

    lane_width = {}
    for name in placed:
        if name.startswith("lane_"):
            field = name.split("[")[0]
            lane_width[field] = max(lane_width.get(field, 0), bus_index(name) + 1)
    wrong, outside = [], []
    for name, (_, position) in placed.items():
        if not name.startswith("lane_"):
            continue
        if side(position) != "west":
            wrong.append(name)
        elif len(tiles) == TILES:
            field = name.split("[")[0]
            tile = bus_index(name) * TILES // lane_width[field]
            _, _, tile_y = tiles[tile]
            if not tile_y <= position[1] <= tile_y + tile_height:
                outside.append(name)
    count = sum(1 for name in placed if name.startswith("lane_"))
    check.report(count > 0 and not wrong, f"lane ports on the west edge ({count}, {len(wrong)} elsewhere)")
    check.report(not outside, f"lane ports beside their tile ({len(outside)} not)")

    wrong, outside = [], []
    count = 0
    for name, (_, position) in placed.items():
        if not (name.startswith("l1_") or name.startswith("pt_")):
            continue
        count += 1
        if side(position) != "east":
            wrong.append(name)
            continue
        field = name.split("[")[0]
        width = max(bus_index(other) + 1 for other in placed if other.split("[")[0] == field)
        sm = bus_index(name) * 2 // width
        if len(tiles) == TILES:
            first = 1 if sm == 0 else 5
            bottom = tiles[first][2]
            top = tiles[first + 1][2] + tile_height
            if not bottom <= position[1] <= top:
                outside.append(name)
    check.report(count > 0 and not wrong, f"l1 and pt ports on the east edge ({count}, {len(wrong)} elsewhere)")
    check.report(not outside, f"SM 0's ports beside tiles 1 and 2, SM 1's beside 5 and 6 ({len(outside)} not)")

    wrong = [name for name, (_, position) in placed.items()
             if (name.startswith(SOUTH_PREFIXES) or name in SOUTH_PORTS) and side(position) != "south"]
    count = sum(1 for name in placed if name.startswith(SOUTH_PREFIXES) or name in SOUTH_PORTS)
    check.report(count > 0 and not wrong, f"ahb, tap, scan, reset and slow clock ports on the south edge "
                 f"({count}, {len(wrong)} elsewhere)")
    if "clk" in placed:
        x, y = placed["clk"][1]
        corner = (x - die_x0) + (y - die_y0)
        check.report(corner <= CLOCK_CORNER_UM, f"clk {corner:.2f} um from the southwest corner")
    else:
        check.report(False, "clk placed")

    # a buffer in the west strip for every lane port
    if len(tiles) == TILES and layout["port_cells"]:
        strip_east = tiles[0][1]
        missing = []
        for name in placed:
            if not name.startswith("lane_"):
                continue
            cells = layout["port_cells"].get(name, [])
            if not any(cell in components and components[cell][1] < strip_east for cell in cells):
                missing.append(name)
        check.report(not missing, f"every lane port buffered in the west strip ({len(missing)} not)")
    else:
        check.report(False, "the layout has the nets of the lane ports")

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    check.report(top is not None and layer_number(top) == TOP_SIGNAL_LAYER,
                 f"MAX_ROUTING_LAYER is M{TOP_SIGNAL_LAYER} (found {top})")
    high = [name for name, (layer, _) in placed.items() if layer and layer_number(layer) > TOP_SIGNAL_LAYER]
    check.report(not high, f"no port above M{TOP_SIGNAL_LAYER} ({len(high)} are)")

    if check.failures:
        print(f"top floorplan check: FAIL ({check.failures})")
        sys.exit(1)
    print("top floorplan check: PASS")


if __name__ == "__main__":
    main()
