#!/usr/bin/env python3
"""Holds a tile's floorplan, pins, layers and scan chains to the specification's targets."""

import argparse
import csv
import glob
import math
import os
import re
import sys

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 3.0
ASPECT_RANGE = (1.0, 1.3)
TOP_LAYER = 6
CLOCK_CORNER_UM = 3.0
CHAIN_TOLERANCE = 0.10
EDGE_UM = 0.5


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def fail(text):
    print(f"FAIL  {text}")
    print("floorplan check: FAIL (could not run)")
    sys.exit(1)


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(platform):
    sizes = {}
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    if not files:
        fail(f"no cell LEF in {platform}/lef")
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


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        fail(f"unknown layer {name}")
    return int(match.group(1))


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = []
    for match in re.finditer(
        r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
        text,
        re.M,
    ):
        _, x, y, count, _, step, _ = match.groups()
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))
    design["rows"] = rows

    design["components"] = {}
    for words in section(text, "COMPONENTS"):
        if words[0] == "-" and len(words) >= 3:
            design["components"][words[1]] = words[2]

    design["pins"] = {}
    for words in section(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"layers": [], "location": None, "supply": "SPECIAL" in words or "POWER" in words or "GROUND" in words}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        design["pins"][words[1]] = pin

    design["wire_layers"] = {}
    for words in section(text, "NETS"):
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and re.fullmatch(r"M\d+", words[index + 1]):
                design["wire_layers"].setdefault(words[1], set()).add(words[index + 1])
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the tile's flow settings (config.mk)")
    parser.add_argument("--platform", required=True, help="the asap7 platform folder")
    parser.add_argument("--floorplan", required=True, help="DEF written right after the floorplan step")
    parser.add_argument("--placed", required=True, help="DEF of the placed tile")
    parser.add_argument("--chains", required=True, help="the stitch script's chain file")
    args = parser.parse_args()

    if not os.path.isfile(args.config):
        fail(f"no flow settings at {args.config}")
    settings = read_settings(args.config)
    sizes = read_sizes(args.platform)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    check = Check()

    # utilization at the floorplan
    if not floorplan["rows"]:
        fail(f"{args.floorplan} has no rows")
    core = (
        min(row[0] for row in floorplan["rows"]),
        min(row[1] for row in floorplan["rows"]),
        max(row[2] for row in floorplan["rows"]),
        max(row[1] for row in floorplan["rows"]),
    )
    row_height = sorted({row[1] for row in floorplan["rows"]})
    pitch = row_height[1] - row_height[0] if len(row_height) > 1 else 0.27
    core_area = (core[2] - core[0]) * (core[3] - core[1] + pitch)
    unknown = sorted({master for master in floorplan["components"].values() if master not in sizes})
    if unknown:
        fail(f"no size for {', '.join(unknown[:5])}")
    cell_area = sum(
        sizes[master] for master in floorplan["components"].values() if not master.startswith("TAPCELL")
    )
    if not cell_area:
        fail(f"{args.floorplan} has no cells")
    utilization = 100.0 * cell_area / core_area
    check.report(
        abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
        f"utilization at floorplan {utilization:.1f}% ({cell_area:.0f} of {core_area:.0f} um2), "
        f"target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}",
    )

    # outline
    left, bottom, right, top = placed["die"]
    width, height = right - left, top - bottom
    aspect = width / height
    check.report(
        ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
        f"die {width:.2f} x {height:.2f} um, aspect {aspect:.2f} (width over height), "
        f"allowed {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}",
    )

    # pin sides
    pins = placed["pins"]
    unplaced = sorted(name for name, pin in pins.items() if pin["location"] is None and not pin["supply"])
    check.report(not unplaced, f"every signal pin placed ({len(unplaced)} not)")

    def side(pin):
        x, y = pin["location"]
        if abs(x - left) <= EDGE_UM:
            return "west"
        if abs(x - right) <= EDGE_UM:
            return "east"
        if abs(y - bottom) <= EDGE_UM:
            return "south"
        if abs(y - top) <= EDGE_UM:
            return "north"
        return "inside"

    for prefix, wanted in (("lane_", "west"), ("req_", "east")):
        group = {name: pin for name, pin in pins.items() if name.startswith(prefix) and pin["location"]}
        wrong = sorted(name for name, pin in group.items() if side(pin) != wanted)
        check.report(
            group and not wrong,
            f"{len(group)} {prefix}* pins on the {wanted} edge"
            + (f", {len(wrong)} not, such as {wrong[0]}" if wrong else "")
            + ("" if group else ", none found"),
        )

    lane_heights = {}
    for name, pin in pins.items():
        match = re.fullmatch(r"lane_(active|addr|size|wtag)\[(\d+)\]", name)
        if match and pin["location"]:
            width_of = {"active": 1, "addr": 48, "size": 3, "wtag": 8}[match.group(1)]
            lane_heights.setdefault(int(match.group(2)) // width_of, []).append(pin["location"][1])
    order = [sum(values) / len(values) for _, values in sorted(lane_heights.items())]
    check.report(
        len(order) > 1 and all(a < b for a, b in zip(order, order[1:])),
        f"{len(order)} lanes in order from south to north on the west edge",
    )

    clock = pins.get("clk")
    if clock is None or clock["location"] is None:
        check.report(False, "clk pin placed")
    else:
        distance = math.hypot(clock["location"][0] - left, clock["location"][1] - bottom)
        check.report(
            distance <= CLOCK_CORNER_UM,
            f"clk pin {distance:.2f} um from the southwest corner, at most {CLOCK_CORNER_UM}",
        )

    # layers
    settings_top = max(
        layer_number(settings.get(name, "M1")) for name in ("MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V")
    )
    check.report(settings_top <= TOP_LAYER, f"flow settings route and place pins up to M{settings_top}")
    pin_layers = {layer for pin in pins.values() for layer in pin["layers"]}
    pin_top = max((layer_number(layer) for layer in pin_layers), default=0)
    check.report(pin_layers and pin_top <= TOP_LAYER, f"pins on {', '.join(sorted(pin_layers))}")
    high = sorted(
        net
        for net, layers in placed["wire_layers"].items()
        if any(layer_number(layer) > TOP_LAYER for layer in layers)
    )
    check.report(not high, f"no signal wire above M{TOP_LAYER} ({len(high)} nets)")

    # scan chains
    if not os.path.isfile(args.chains):
        fail(f"no chain file at {args.chains}")
    lengths = {}
    members = []
    with open(args.chains) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["kind"] == "cell":
                lengths[row["chain"]] = lengths.get(row["chain"], 0) + 1
                members.append(row["instance"])
    wanted_chains = int(settings.get("SCAN_CHAINS", "0"))
    scan_outputs = len([name for name in pins if name.startswith("scan_out[")])
    check.report(
        len(lengths) == wanted_chains == scan_outputs and wanted_chains > 0,
        f"{len(lengths)} chains, {wanted_chains} in the settings, {scan_outputs} scan outputs",
    )
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        worst = max(abs(length - mean) / mean for length in lengths.values())
        check.report(
            worst <= CHAIN_TOLERANCE,
            f"chain lengths {', '.join(str(lengths[key]) for key in sorted(lengths))}, "
            f"{100 * worst:.1f}% from the mean at most, allowed {100 * CHAIN_TOLERANCE:.0f}%",
        )
    flops = {name for name, master in placed["components"].items() if re.match(r"^(SDF|DFF)", master)}
    plain = sorted(name for name in flops if placed["components"][name].startswith("DFF"))
    check.report(not plain, f"no flop without scan ({len(plain)} found)")
    missing = flops - set(members)
    repeated = len(members) - len(set(members))
    check.report(
        not missing and not repeated and set(members) <= flops,
        f"{len(flops)} scan flops each in one chain ({len(missing)} left out, {repeated} repeated)",
    )

    print(f"floorplan check: {'PASS' if not check.failures else f'FAIL ({check.failures})'}")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
