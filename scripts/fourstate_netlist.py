#!/usr/bin/env python3
"""Four-state simulation of the synthesized tile and top from unknown flops: after the resets no control output may be unknown."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
from netlist_bench import defined_modules, read_netlist
from scan_shift import CannotRun, read_models, write_threshold_models

CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
TAP_FLOP = re.compile(r"^\s*(\S+)\s+\\(u_control\.u_tap\.(\w+)(?:\[(\d+)\])?\$\S*)\s*\(")
TAP_LOADS = {"state": 4, "instruction": 4, "request": 1, "scan_mode": 1}
ORDERS = {"before": "before rst_n", "after": "after rst_n"}
UNKNOWN = re.compile(r"^FOURSTATE X (\S+) is")
VERDICT = re.compile(r"^FOURSTATE (PASS|FAIL)")


def tap_state(text):
    if text == "x":
        return text
    if text.isdigit() and int(text) < 16:
        return str(int(text))
    raise argparse.ArgumentTypeError(f"{text} is neither x nor a state from 0 to 15")


def tap_flops(path):
    """Instance of every TAP register bit that the bench loads, by register and bit."""
    flops = {}
    with open(path) as handle:
        for line in handle:
            match = TAP_FLOP.match(line)
            if match and match.group(3) in TAP_LOADS:
                master, instance, register, bit = match.groups()
                if not master.startswith("DFFHQN"):
                    raise CannotRun(f"{instance} in {path} is a {master}, not a flop with D and QN")
                flops[(register, int(bit or 0))] = instance
    missing = [f"{register}[{bit}]" for register, width in TAP_LOADS.items() for bit in range(width)
               if (register, bit) not in flops]
    if missing:
        raise CannotRun(f"{path} has no TAP flop for {', '.join(missing)}")
    return flops


def write_tap_load(path, top, flops):
    # Each loaded bit is forced through the D pin of its flop, and the flop
    # holds it on QN inverted. The register names differ between revisions,
    # so the module is written from the netlist.
    lines = ["module lsc_fourstate_tap_load;", ""]
    for register, width in TAP_LOADS.items():
        lines.append(f"  logic [{width - 1}:0] {register};")
    lines += ["  logic state_held = 1'b0;", "  logic settings_held = 1'b0;", ""]

    def pin(register, bit, name):
        return f"{top}.dut.\\{flops[(register, bit)]} .{name}"

    groups = {"state": ["state"], "settings": ["instruction", "request", "scan_mode"]}
    for group, registers in groups.items():
        arguments = ", ".join(f"input logic [{TAP_LOADS[register] - 1}:0] {register}_value" for register in registers)
        lines.append(f"  task hold_{group}({arguments});")
        for register in registers:
            lines.append(f"    {register} = {register}_value;")
        for register in registers:
            for bit in range(TAP_LOADS[register]):
                lines.append(f"    force {pin(register, bit, 'D')} = {register}[{bit}];")
        lines += [f"    {group}_held = 1'b1;", "  endtask", ""]
        lines.append(f"  task release_{group}();")
        for register in registers:
            for bit in range(TAP_LOADS[register]):
                lines.append(f"    release {pin(register, bit, 'D')};")
        lines += ["  endtask", ""]

    lines += ["  function automatic int misloaded();", "    int wrong = 0;"]
    for group, registers in groups.items():
        lines.append(f"    if ({group}_held) begin")
        for register in registers:
            for bit in range(TAP_LOADS[register]):
                lines.append(f"      if ({pin(register, bit, 'QN')} !== ~{register}[{bit}]) wrong++;")
        lines.append("    end")
    lines += ["    return wrong;", "  endfunction", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def prepare(args):
    # netlists of both levels, each defining its own level and nothing twice
    netlists = [("lsc_tile", args.tile_netlist), ("cuphea_lsc", args.top_netlist)]
    owners = {}
    masters = set()
    contents = {}
    for level, path in netlists:
        modules = read_netlist(path)
        if level not in modules:
            raise CannotRun(f"{path} does not define {level}")
        for name, cells in modules.items():
            if name in owners:
                raise CannotRun(f"module {name} is defined in {owners[name]} and in {path}")
            owners[name] = path
            masters |= set(cells)
        contents[level] = modules[level]
    sources = set()
    for path in args.source:
        sources |= defined_modules(path)
    for level, _ in netlists:
        if level in sources:
            raise CannotRun(f"{level} is defined in a source file too, so the run would not be of its netlist")

    # kit models, with a copy for every threshold flavour
    model_files, models = read_models(args.models)
    cells = {master for master in masters if CELL.search(master)}
    others = sorted(masters - cells - set(owners) - sources)
    if others:
        raise CannotRun(f"no model or netlist for {', '.join(others)}")
    for level, path in netlists:
        own = sum(count for master, count in contents[level].items() if master in cells)
        parts = ", ".join(f"{count} {master}" for master, count in sorted(contents[level].items())
                          if master not in cells)
        print(f"{level}: {path}, {own:,} cells" + (f", {parts}" if parts else ""))

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    threshold_models = os.path.join(work, "threshold_models.v")
    write_threshold_models(threshold_models, cells, models)
    tap_load = os.path.join(work, "tap_load.sv")
    write_tap_load(tap_load, args.top, tap_flops(args.top_netlist))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for path in model_files + [threshold_models] + [path for _, path in netlists] + [tap_load] + args.source:
            handle.write(os.path.abspath(path) + "\n")
    return work, file_list


def simulate(args, work, file_list, state, order):
    plusargs = f"+tap_reset={order}" + ("" if state == "x" else f" +tap_state={state}")
    log = os.path.join(work, f"tap-{state}-{order}.log")
    environment = dict(os.environ, FOURSTATE_FILES=file_list, FOURSTATE_TOP=args.top,
                       FOURSTATE_PLUSARGS=plusargs)
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(args.simulator, shell=True, cwd=work, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.monotonic() - start
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    unknown = list(dict.fromkeys(match.group(1) for match in map(UNKNOWN.match, lines) if match))
    verdicts = [match.group(1) for match in map(VERDICT.match, lines) if match]

    if status is None:
        return "could not run", f"the simulator ran past {args.timeout} s", log
    if status == 0 and verdicts == ["PASS"] and not unknown:
        return "PASS", f"{seconds:.0f} s", log
    if verdicts == ["FAIL"] and unknown and status != 0:
        return "FAIL", f"{len(unknown)} unknown: {' '.join(unknown)}", log
    sys.stdout.write("".join(f"    {line}\n" for line in lines[-15:]))
    return "could not run", f"verdicts {verdicts or 'none'}, simulator exit {status}", log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--source", action="append", default=[], help="macro model or bench, in compile order")
    parser.add_argument("--top", default="lsc_fourstate_netlist_tb")
    parser.add_argument("--tap-state", type=tap_state, action="append", default=[],
                        help="value loaded into the TAP's state flops ahead of its reset, or x for none; "
                             "all 16 values if not given")
    parser.add_argument("--tap-reset", choices=sorted(ORDERS), action="append", default=[],
                        help="TAP reset before or after rst_n rises; both if not given")
    parser.add_argument("--work", required=True, help="build folder of the runs")
    parser.add_argument("--simulator", default=os.environ.get("FOURSTATE_NETLIST_SIM", ""),
                        help="shell command that compiles and runs $FOURSTATE_FILES with top $FOURSTATE_TOP "
                             "and $FOURSTATE_PLUSARGS")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    try:
        if not args.simulator:
            raise CannotRun("no simulator command was given")
        work, file_list = prepare(args)
    except CannotRun as reason:
        print(f"fourstate netlist: FAIL (could not run: {reason})")
        sys.exit(2)

    results = []
    for order in args.tap_reset or list(ORDERS):
        for state in args.tap_state or [str(value) for value in range(16)]:
            result, detail, log = simulate(args, work, file_list, state, order)
            run = f"tap {state} {ORDERS[order]}"
            results.append((run, result))
            print(f"run {run}: {result} ({detail}), log {log}", flush=True)

    broken = [run for run, result in results if result == "could not run"]
    failed = [run for run, result in results if result == "FAIL"]
    if broken:
        print(f"fourstate netlist: FAIL (could not run: {', '.join(broken)})")
        sys.exit(2)
    if failed:
        print(f"fourstate netlist: FAIL (unknown after reset in {len(failed)} of {len(results)} runs)")
        sys.exit(1)
    print(f"fourstate netlist: PASS ({len(results)} runs)")


if __name__ == "__main__":
    main()
