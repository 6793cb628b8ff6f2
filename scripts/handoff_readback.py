#!/usr/bin/env python3
"""Reads each hand-off view of a level back with the tool that uses it, and fails if any view does not read clean."""

import argparse
import os
import re
import shlex
import subprocess
import sys

# The timing read-back links the netlist from Liberty alone, which the router
# notes, and the netlist with supplies holds taps, fill and decaps, which have
# no Liberty cell.
ALLOWED = {"timing": {"LPN-0068"}, "netlist": {"ORD-2011"}}
# A Liberty view may leave pins without arcs (constant or unused ports); the
# warning is reported, not failed.
REPORTED = {"liberty": {"STA-9716"}}


def outline(ports):
    with open(ports) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "outline":
                return float(fields[1]), float(fields[2])
    raise SystemExit(f"handoff read-back: FAIL (no outline in {ports})")


def judge(log, status, view):
    try:
        with open(log) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return "FAIL", "no log"
    passed = [line for line in lines if line.startswith("handoff read-back, ") and line.endswith(": pass")]
    inside = False
    faults = []
    reported = []
    for line in lines:
        if line == "handoff read-back: views begin":
            inside = True
        elif line == "handoff read-back: views end":
            inside = False
        code = re.match(r"\[(WARNING|ERROR) (\w+-\d+)\]", line)
        if line.startswith("Error") or (code and code.group(1) == "ERROR"):
            faults.append(line)
        elif code and inside:
            if code.group(2) in ALLOWED.get(view, ()):
                continue
            if code.group(2) in REPORTED.get(view, ()):
                reported.append(line)
            else:
                faults.append(line)
    if status != 0 and not faults:
        faults.append(f"exit {status}")
    if faults or len(passed) != 1:
        detail = faults[0] if faults else "no verdict line"
        return "FAIL", detail[:300]
    detail = passed[0][len("handoff read-back, "):-len(": pass")]
    if reported:
        detail += "; " + "; ".join(line[:200] for line in reported)
    return "pass", detail


def run_session(router, script, environment, log, view):
    command = shlex.split(router) + [script]
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    return judge(log, status, view)


def check_gds(path, design, width, height):
    try:
        import klayout.db as db
    except ImportError:
        return "FAIL", "the klayout module is missing"
    if not os.path.isfile(path):
        return "FAIL", f"{path} is missing"
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return "FAIL", f"KLayout could not read it: {str(error)[:200]}"
    tops = [cell.name for cell in layout.top_cells()]
    if design not in tops:
        return "FAIL", f"no top cell {design} (top cells: {', '.join(tops[:5])})"
    box = layout.cell(design).dbbox()
    # Rails and strap ends may stand a few nanometres past the outline; the
    # overhang is reported.
    overhang = max(-box.left, -box.bottom, box.right - width, box.top - height, 0.0) + 0.0
    shortfall = max(box.left, box.bottom, width - box.right, height - box.top, 0.0)
    if overhang > 0.05 or shortfall > 0.05:
        return "FAIL", f"the top cell spans {box}, the outline is 0 0 {width} {height}"
    return "pass", (f"top cell {design} of {len(tops)} top cells, {layout.cells()} cells, "
                    f"{box.width():.3f} by {box.height():.3f} um, {overhang * 1000:.0f} nm past the outline at most")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--router", required=True, help="command that runs a router script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--folder", required=True, help="the level's hand-off folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", required=True, help="the abstracts that the netlist with supplies links against")
    parser.add_argument("--sides", required=True)
    parser.add_argument("--supply-layers", required=True)
    parser.add_argument("--obstruction-layers", required=True, help="routing layers that the abstract must block")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True,
                        help="the Liberty files that the netlist links against at a corner")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    libs = dict(args.libs)
    base = {"HANDOFF_DESIGN": args.design, "HANDOFF_PORTS": args.ports, "HANDOFF_THREADS": args.threads}
    view = lambda name: os.path.join(args.folder, f"{args.design}{name}")
    os.makedirs(args.work, exist_ok=True)
    results = []

    def session(name, kind, environment):
        log = os.path.join(args.work, f"read_{name}.log")
        verdict, detail = run_session(args.router, args.script, {**base, "HANDOFF_VIEW": kind, **environment}, log, kind)
        results.append((name, verdict, detail))
        print(f"handoff read-back, {args.design}, {name}: {verdict} ({detail})", flush=True)

    session("lef", "lef", {"HANDOFF_TECH_LEF": args.tech_lef, "HANDOFF_LEF": view(".lef"),
                           "HANDOFF_SIDES": args.sides, "HANDOFF_SUPPLY_LAYERS": args.supply_layers,
                           "HANDOFF_OBS_LAYERS": args.obstruction_layers})
    session("netlist_pg", "netlist", {"HANDOFF_TECH_LEF": args.tech_lef, "HANDOFF_CELL_LEFS": args.cell_lefs,
                                      "HANDOFF_NETLIST": view("_pg.v"),
                                      "HANDOFF_LIBS": libs.get(args.corners[0], "")})
    for corner in args.corners:
        session(f"liberty_{corner}", "liberty", {"HANDOFF_LIB": view(f"_{corner}.lib")})
    for corner in args.corners:
        if corner not in libs:
            results.append((f"timing_{corner}", "FAIL", "no Liberty files given"))
            continue
        for mode in args.modes:
            session(f"timing_{mode}_{corner}", "timing", {
                "HANDOFF_LIBS": libs[corner], "HANDOFF_NETLIST": view(".v"),
                "HANDOFF_SPEF": view(f"_{corner}.spef"), "HANDOFF_SDC": view(f"_{mode}.sdc")})
    width, height = outline(args.ports)
    verdict, detail = check_gds(view(".gds"), args.design, width, height)
    results.append(("gds", verdict, detail))
    print(f"handoff read-back, {args.design}, gds: {verdict} ({detail})", flush=True)

    with open(args.table, "w") as handle:
        for row in results:
            handle.write("\t".join(row) + "\n")
    failed = [name for name, verdict, _ in results if verdict != "pass"]
    if failed:
        print(f"handoff read-back, {args.design}: FAIL ({len(failed)} of {len(results)}: {', '.join(failed)})")
        sys.exit(1)
    print(f"handoff read-back, {args.design}: PASS ({len(results)} views)")


if __name__ == "__main__":
    main()
