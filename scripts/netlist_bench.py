#!/usr/bin/env python3
"""Runs the block testbench on gate netlists with the kit's cell models and passes only on BENCH PASS."""

import argparse
import csv
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
from scan_shift import CannotRun, read_models, write_threshold_models
import delay_annotation

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]*\]\s*)?([^;]+);")


def read_netlist(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist at {path}")
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            module = MODULE.match(line)
            if module:
                current = modules.setdefault(module.group(1), {})
                continue
            if current is None:
                continue
            if re.match(r"^\s*endmodule\b", line):
                current = None
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in KEYWORDS:
                master = instance.group(1)
                current[master] = current.get(master, 0) + 1
    if not modules:
        raise CannotRun(f"{path} defines no module")
    return modules


def defined_modules(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no source at {path}")
    with open(path) as handle:
        return {match.group(1) for match in (MODULE.match(line) for line in handle) if match}


def write_shell(args, netlist_path, top, work):
    """A copy of the top's netlist under another name, inside a shell of the top's name that delays the named
    clock inputs and annotates the delay file."""
    routed = f"{top}_routed"
    with open(netlist_path) as handle:
        text = handle.read()
    text, renamed = re.subn(rf"^(\s*module\s+){re.escape(top)}\b", rf"\g<1>{routed}", text, count=1, flags=re.MULTILINE)
    if not renamed:
        raise CannotRun(f"{netlist_path} has no module {top}")
    copy = os.path.join(work, f"{routed}.v")
    with open(copy, "w") as handle:
        handle.write(text)

    ports = []
    inside = False
    for line in text.splitlines():
        if not inside:
            inside = re.match(rf"^\s*module\s+{routed}\b", line) is not None
            continue
        if re.match(r"^\s*endmodule\b", line):
            break
        port = PORT.match(line)
        if port:
            direction, bits, names = port.groups()
            ports.extend((direction, (bits or "").strip(), name.strip()) for name in names.split(","))
    names = [name for _, _, name in ports]
    leads = {}
    for item in args.lead:
        port, _, value = item.partition("=")
        try:
            leads[port] = float(value)
        except ValueError:
            raise CannotRun(f"--lead {item} is not PORT=NS")
        if port not in names or next(direction for direction, _, name in ports if name == port) != "input":
            raise CannotRun(f"the lead names {port}, which is no input of {top}")
        if leads[port] < 0:
            raise CannotRun(f"the lead of {port} is negative ({value} ns)")

    lines = ["`timescale 1ns/1ps", "", f"module {top} ({', '.join(names)});"]
    lines.extend(f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports)
    lines.append("")
    # A transport delay, since the lead is longer than the clock's pulses.
    # The bench starts every clock low, and the delayed copy holds that level
    # until the lead has passed: left unknown, it would leave the block's
    # clock unknown for a lead and an insertion, and every flop whose data
    # settled from the random start in that time would turn unknown. A port
    # that is not low once time 0 has passed stops the run.
    for port, lead in sorted(leads.items()):
        lines.append(f"  reg {port}_led = 1'b0;")
        lines.append(f"  always @({port}) {port}_led <= #{lead:.3f} {port};")
        lines.append(f"  initial #0.001 if ({port} !== 1'b0) "
                     f"$fatal(1, \"shell: {port} is not low at the start, so its delayed copy would not follow it\");")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name + '_led' if name in leads else name})" for name in names)
    lines.append(f"  {routed} u_routed (\n{connections}\n  );")
    lines.append("")
    if args.watch:
        # each change of the watched flops' pins, in ps, for the judgement of their timing checks
        lines.append("  reg [8*512-1:0] watch_name;")
        lines.append("  integer watch_file;")
        lines.append('  initial begin')
        lines.append('    if (!$value$plusargs("watch=%s", watch_name)) watch_name = "watch.tsv";')
        lines.append('    watch_file = $fopen(watch_name, "w");')
        lines.append('  end')
        for instance in args.watch:
            for pin in args.watch_pins.split(","):
                reference = f"u_routed.\\{instance} .{pin}"
                lines.append(f'  always @({reference}) $fwrite(watch_file, "%0d\\t{instance}\\t{pin}\\t%b\\n", '
                             f'$rtoi($realtime * 1000.0 + 0.5), {reference});')
        lines.append("")
    if args.sdf:
        lines.append("  " + delay_annotation.annotation_call(os.path.abspath(args.sdf), "u_routed", args.delays,
                                                              "annotation.log"))
        lines.append("")
    lines.append("endmodule")
    shell = os.path.join(work, f"{top}_shell.sv")
    with open(shell, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return copy, shell


def domain_entries(path):
    """The flops of a chain description whose scan input comes from an element of another clock branch."""
    if not os.path.isfile(path):
        raise CannotRun(f"no chain description at {path}")
    entries = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"chain", "instance", "clock", "kind"} - set(reader.fieldnames or [])
        if missing:
            raise CannotRun(f"{path} has no column {', '.join(sorted(missing))}")
        key = "branch" if "branch" in reader.fieldnames else "clock"
        previous = None
        for row in reader:
            if previous and previous["chain"] == row["chain"] and previous[key] != row[key] \
                    and row["kind"] == "cell":
                entries.append(row["instance"].replace("\\", ""))
            previous = row
    return entries


def run(args):
    # netlists and what they instantiate
    netlist_modules = {}
    netlists = {}
    masters = set()
    for path in args.netlist:
        for name, cells in read_netlist(path).items():
            if name in netlist_modules:
                raise CannotRun(f"module {name} is defined twice in the netlists")
            netlist_modules[name] = path
            netlists[name] = cells
            masters |= set(cells)
    for name in args.gates:
        if name not in netlist_modules:
            raise CannotRun(f"no netlist defines {name}")
    source_modules = set()
    for path in args.source:
        source_modules |= defined_modules(path)
    for name in args.gates:
        if name in source_modules:
            raise CannotRun(f"{name} is defined in a source file too, so the run would not be of its netlist")

    model_files, models = read_models(args.models)
    cells = {master for master in masters if re.search(r"_ASAP7_75t_[A-Z]+$", master)}
    others = sorted(masters - cells - set(netlist_modules) - source_modules)
    if others:
        raise CannotRun(f"no model or netlist for {', '.join(others)}")
    for name in args.gates:
        contents = netlists[name]
        own = sum(count for master, count in contents.items() if master in cells)
        parts = ", ".join(f"{count} {master}" for master, count in sorted(contents.items()) if master not in cells)
        print(f"{name}: {netlist_modules[name]}, {own:,} cells" + (f", {parts}" if parts else ""))

    if args.watch:
        print(f"watched flops: {', '.join(args.watch)}")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    threshold_models = os.path.join(work, "threshold_models.v")
    write_threshold_models(threshold_models, cells, models)
    netlist_files = [os.path.abspath(path) for path in args.netlist]
    macro_counts = {}
    if args.sdf or args.lead:
        # the shell wraps the first module of --gates
        top = args.gates[0]
        if args.sdf and not os.path.isfile(args.sdf):
            raise CannotRun(f"no delay file at {args.sdf}")
        if args.sdf and not (args.sdf_applied and args.sdf_missed and args.check_columns):
            raise CannotRun("a delay file needs the simulator's messages (--sdf-applied, --sdf-missed, "
                            "--check-columns)")
        copy, shell = write_shell(args, netlist_modules[top], top, work)
        netlist_files = [copy if path == os.path.abspath(netlist_modules[top]) else path for path in netlist_files]
        netlist_files.append(shell)
        if args.sdf:
            macro_counts = delay_annotation.macro_entries(args.sdf, args.macro_cell)
        leads = ", ".join(f"{item.replace('=', ' by ')} ns" for item in args.lead)
        print(f"{top}: wrapped in {shell}" + (f", leading {leads}" if leads else "")
              + (f", {args.delays} delays of {args.sdf}" if args.sdf else ""))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for path in model_files + [threshold_models] + netlist_files:
            handle.write(path + "\n")
        for path in args.source:
            handle.write(os.path.abspath(path) + "\n")

    if not args.simulator:
        raise CannotRun("no simulator command was given")
    results = []
    runs = [(test, seed) for test in args.test for seed in (args.seed or [1])]
    for test, seed in runs:
        name = f"{test} seed {seed}"
        log = os.path.join(work, f"{test}-{seed}.log")
        plusargs = f"+test={test} +seed={seed}" + (f" +period_ns={args.period:g}" if args.period else "")
        checks = os.path.join(work, f"{test}-{seed}-checks.tsv")
        watch = os.path.join(work, f"{test}-{seed}-watch.tsv")
        if args.watch:
            plusargs += f" +watch={watch}"
            if os.path.exists(watch):
                os.remove(watch)
        annotation_log = os.path.join(work, "annotation.log")
        for path in (checks, annotation_log):
            if os.path.exists(path):
                os.remove(path)
        environment = dict(os.environ, NETSIM_FILES=file_list, NETSIM_TOP=args.top, NETSIM_PLUSARGS=plusargs,
                           NETSIM_SEED=str(seed), NETSIM_WORK=work, NETSIM_CHECKS=checks)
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
        verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
        failures = [line for line in lines if line.startswith("BENCH FAIL at")]
        simulated = next((line.split(", ")[-1] for line in reversed(lines) if re.search(r"passes, .* us$", line)),
                         "an unknown time")
        for line in failures[:args.show]:
            print(f"    {line}")
        annotated = None
        if args.sdf:
            annotated = delay_annotation.judge(args.sdf, lines, annotation_log, args.sdf_applied, args.sdf_missed,
                                               macro_counts)
            print(f"    delays: {annotated[1]}")
            try:
                found = delay_annotation.read_checks(checks, args.check_columns.split(","), args.crossing)
            except ValueError as reason:
                found = None
                print(f"    timing checks: {reason}")
            if found and args.watch:
                try:
                    changes = delay_annotation.read_watch(watch)
                except ValueError as reason:
                    changes = None
                    print(f"    watched pins: {reason}")
                if changes is None:
                    found = None
                    print(f"    watched pins: no log {watch}")
                else:
                    unselected = [failure for failure in found if delay_annotation.unselected_scan_input(
                        failure, args.watch, changes, args.watch_pins.split(","))]
                    found = [failure for failure in found if failure not in unselected]
                    for instance in sorted({failure[1] for failure in unselected}):
                        count = sum(1 for failure in unselected if failure[1] == instance)
                        print(f"    timing checks on the unselected scan input: {count} at {instance}, each at a "
                              f"change of its scan input alone, with the scan enable at 0")
            if found is None:
                annotated = (False, f"no timing check report {checks}")
            else:
                print("    timing checks" + (" outside the crossings" if args.crossing else "")
                      + f": {delay_annotation.summarize_checks(found)}")
                if found and annotated[0]:
                    annotated = (False, f"{len(found)} failed timing checks")
        if status is None:
            result = ("FAIL", f"could not run: the simulator ran past {args.timeout} s")
        elif annotated is not None and not annotated[0]:
            result = ("FAIL", f"delays: {annotated[1]}, {verdicts[-1] if verdicts else 'no bench verdict'}, "
                              f"exit {status}, {seconds:.0f} s")
        elif status == 0 and verdicts == ["BENCH PASS"]:
            result = ("PASS", f"{seconds:.0f} s, {simulated} simulated")
        elif any(verdict.startswith("BENCH FAIL") for verdict in verdicts):
            result = ("FAIL", f"{verdicts[-1]}, exit {status}, {seconds:.0f} s")
        elif verdicts:
            result = ("FAIL", f"BENCH PASS, but the simulator exited with {status}")
        else:
            sys.stdout.write("".join(f"    {line}\n" for line in lines[-15:]))
            result = ("FAIL", f"could not run: no bench verdict, simulator exit {status} after {seconds:.0f} s")
        results.append((name,) + result + (log,))
        print(f"run {name}: {result[0]} ({result[1]}), log {log}", flush=True)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="gate netlist, one file a level")
    parser.add_argument("--gates", action="append", required=True,
                        help="module that must come from the netlists, not from a source")
    parser.add_argument("--source", action="append", default=[],
                        help="macro model, package or bench, in compile order")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--top", default="lsc_tb")
    parser.add_argument("--test", action="append", required=True, help="bench run (+test=)")
    parser.add_argument("--seed", type=int, action="append", default=[],
                        help="seed of the bench and of the random start state, once a run (1 if none)")
    parser.add_argument("--work", required=True, help="build folder of the runs")
    parser.add_argument("--simulator", default=os.environ.get("NETSIM_SIM", ""),
                        help="shell command that compiles and runs $NETSIM_FILES with top $NETSIM_TOP "
                             "and $NETSIM_PLUSARGS")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    parser.add_argument("--show", type=int, default=5, help="bench failure lines to print for each run")
    parser.add_argument("--period", type=float, help="core clock period in ns (+period_ns)")
    parser.add_argument("--sdf", help="delay file of the top module of --gates, for a run with cell and wire delays")
    parser.add_argument("--delays", choices=sorted(delay_annotation.VALUES), default="max",
                        help="which delays of the file's triples")
    parser.add_argument("--lead", action="append", default=[],
                        help="PORT=NS: the top sees this input that much later, which leads a clock by its insertion")
    parser.add_argument("--macro-cell", action="append", default=[],
                        help="cell type whose model has no specify block, whose entries the simulator may leave out")
    parser.add_argument("--sdf-applied", help="pattern of the annotation log's line, with the group file")
    parser.add_argument("--sdf-missed", help="pattern of the simulator's line on entries left out, "
                                             "with the groups file and count")
    parser.add_argument("--check-columns",
                        help="columns of time (ps), instance and check in the simulator's timing check report")
    parser.add_argument("--watch", action="append", default=[],
                        help="flop inside the top module of --gates whose scan input comes from another clock domain; "
                             "a failed check on it that its scan input alone set off, with the scan enable at 0, "
                             "does not fail the run")
    parser.add_argument("--watch-chains",
                        help="chain description (chain, position, instance, clock, kind): every flop that follows "
                             "an element of another clock is watched")
    parser.add_argument("--watch-pins", default="D,SI,SE",
                        help="data, scan input and scan enable pins of the watched flops")
    parser.add_argument("--crossing", help="pattern of the instances whose timing checks fail by design: "
                                           "the first stages of the synchronizers")
    args = parser.parse_args()
    args.watch = [item.replace("\\", "") for item in args.watch]
    if args.watch_chains:
        try:
            args.watch += domain_entries(args.watch_chains)
        except CannotRun as reason:
            print(f"netlist bench: FAIL (could not run: {reason})")
            sys.exit(1)

    try:
        results = run(args)
    except CannotRun as reason:
        print(f"netlist bench: FAIL (could not run: {reason})")
        sys.exit(1)
    failed = [test for test, result, _, _ in results if result != "PASS"]
    if failed:
        print(f"netlist bench: FAIL ({len(failed)} of {len(results)} runs: {'; '.join(failed)})")
        sys.exit(1)
    print(f"netlist bench: PASS ({len(results)} runs: {'; '.join(test for test, _, _, _ in results)})")


if __name__ == "__main__":
    main()
