#!/usr/bin/env python3
"""Shifts a pseudo-random pattern and then all-zeros and all-ones flushes through every scan chain of a netlist and of the tiles inside it in the simulator, and checks each scan output and each scan flop against the chain files."""

import argparse
import csv
import glob
import os
import random
import re
import subprocess
import sys
import time
from string import Template

sys.dont_write_bytecode = True
import delay_annotation

CELL_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
SNAPSHOTS = 16


class CannotRun(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def reference(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


# The top's chain files add the clock branch of each row.
COLUMNS = ["chain", "position", "instance", "clock", "kind"]


def read_chains(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no chain file at {path}")
    chains = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames not in (COLUMNS, COLUMNS + ["branch"]):
            raise CannotRun(f"{path} has the columns {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            try:
                chain = int(row["chain"])
                position = int(row["position"])
            except (TypeError, ValueError):
                raise CannotRun(f"{path}:{line} cannot be read: {row}")
            entry = chains.setdefault(chain, {"cells": [], "lockups": [], "clocks": []})
            name = unescape(row["instance"])
            if row["kind"] == "cell":
                if position != len(entry["cells"]):
                    raise CannotRun(f"{path}:{line} has position {position}, expected {len(entry['cells'])}")
                entry["cells"].append(name)
                branch = row.get("branch", row["clock"])
                if not entry["clocks"] or entry["clocks"][-1] != branch:
                    entry["clocks"].append(branch)
            elif row["kind"] == "lockup":
                entry["lockups"].append((position, name))
            else:
                raise CannotRun(f"{path}:{line} has the kind {row['kind']}")
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        raise CannotRun(f"{path} lists the chains {sorted(chains)}")
    for chain, entry in chains.items():
        if not entry["cells"]:
            raise CannotRun(f"chain {chain} has no cell")
    return chains


def read_netlist(path, design):
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist at {path}")
    ports = {}
    instances = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(design)}\b", line):
                    inside = True
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            port = PORT.match(line)
            if port:
                direction, _, msb, lsb, names = port.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                for name in names.split(","):
                    ports[name.strip()] = (direction, width)
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in KEYWORDS:
                master, name = instance.groups()
                instances[name.lstrip("\\")] = master
    if not inside:
        raise CannotRun(f"{path} has no module {design}")
    if not instances:
        raise CannotRun(f"{path} has no cell in {design}")
    return ports, instances


def read_models(folder):
    models = {}
    files = []
    for group in CELL_GROUPS:
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_*.v")))
        if not found:
            raise CannotRun(f"no {group} cell models in {folder}")
        files.extend(found)
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.MULTILINE | re.DOTALL):
            models[match.group(1)] = match.group(0)
    return files, models


def write_threshold_models(path, masters, models):
    # The kit models only the RVT cells. Every other threshold flavour gets a
    # copy of its RVT twin under its own name, timing paths included, so that
    # delay files annotate it like any other cell.
    missing = []
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    for master in sorted(masters):
        if master in models:
            continue
        twin = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", master)
        if twin not in models:
            missing.append(master)
            continue
        lines.append(re.sub(rf"^module\s+{twin}\b", f"module {master}", models[twin]))
        lines.append("")
    if missing:
        raise CannotRun(f"no cell model for {', '.join(missing)}")
    lines.append("`endcelldefine")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def hierarchical(prefix, name):
    return f"{reference(prefix)}.{reference(name)}" if prefix else reference(name)


def write_testbench(args, template_path, path, ports, chains, width, cycles, snapshot_cycles, files):
    if not os.path.isfile(template_path):
        raise CannotRun(f"no testbench template at {template_path}")
    holds = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        holds[name] = value
    needed = {args.scan_in: ("input", width), args.scan_out: ("output", width), args.enable: ("input", 1)}
    needed.update({clock: ("input", 1) for clock in args.clock})
    tap_ports = {}
    if args.tap:
        tap_ports = {args.tap_clock: "tap_clock", args.tap_select: "tap_select", args.tap_in: "tap_in",
                     args.tap_out: "tap_out"}
        needed.update({args.tap_clock: ("input", 1), args.tap_select: ("input", 1), args.tap_in: ("input", 1),
                       args.tap_out: ("output", 1)})
    for name, shape in needed.items():
        if ports.get(name) != shape:
            raise CannotRun(f"the design's port {name} is {ports.get(name)}, expected {shape}")
    for name in holds:
        if name not in ports or ports[name][0] != "input":
            raise CannotRun(f"the design has no input {name} to hold")

    connections = []
    for name, (direction, port_width) in ports.items():
        if name in (args.scan_in, args.scan_out, args.enable) or name in args.clock:
            value = name
        elif name in tap_ports:
            value = tap_ports[name]
        elif direction != "input":
            value = ""
        elif name in holds:
            value = f"{port_width}'d{holds[name]}"
        else:
            value = f"{port_width}'d0"
        connections.append(f"    .{name}({value})")

    writes = []
    for bit in sorted(chains):
        entry = chains[bit]
        for name in entry["cells"]:
            writes.append(f"      $fwrite(state, \"%b\", dut.{hierarchical(entry['prefix'], name)}.QN);")
        writes.append("      $fwrite(state, \"\\n\");")

    instruction, data = parse_tap(args.tap) if args.tap else ("0", "0")
    with open(template_path) as handle:
        template = Template(handle.read())
    annotation = ""
    if args.sdf:
        call = delay_annotation.annotation_call(os.path.abspath(args.sdf), "dut", args.delays, files["annotation"])
        annotation = f"  {call}\n\n"
    text = template.substitute(
        annotation=annotation,
        chains=width,
        cycles=cycles,
        period_ns=f"{args.period:g}",
        strobe_ns=f"{args.strobe:g}",
        launch_ns=f"{args.launch:g}",
        strobe_wait="      #(STROBE);\n" if args.strobe else "",
        tap_setup=1 if args.tap else 0,
        ir_length=len(instruction),
        ir_value=f"32'b{instruction}",
        dr_length=len(data),
        dr_value=f"32'b{data}",
        clocks="\n".join(f"  logic {clock} = 1'b0;" for clock in args.clock),
        enable=args.enable,
        scan_in=args.scan_in,
        scan_out=args.scan_out,
        design=args.design,
        connections=",\n".join(connections),
        stimulus=files["stimulus"],
        response=files["response"],
        state_file=files["state"],
        snapshot_first=snapshot_cycles[0],
        snapshot_last=snapshot_cycles[-1],
        state_writes="\n".join(writes),
        rise="\n".join(f"      {clock} = 1'b1;" for clock in args.clock),
        fall="\n".join(f"      {clock} = 1'b0;" for clock in args.clock),
    )
    with open(path, "w") as handle:
        handle.write(text)


def parse_tap(text):
    instruction, _, data = text.partition(":")
    if not re.fullmatch(r"[01]{1,32}", instruction) or not re.fullmatch(r"[01]{1,32}", data):
        raise CannotRun(f"--tap {text} is not INSTRUCTION:DATA in binary")
    return instruction, data


def to_mask(bits, wanted):
    value = 0
    for index, bit in enumerate(bits):
        if bit == wanted:
            value |= 1 << index
    return value


def analyse_output(pattern, response, search_limit):
    total = len(pattern)
    ones_in = to_mask(pattern, "1")
    ones_out = to_mask(response, "1")
    unknown_out = to_mask(response, "x") | to_mask(response, "z")

    def mismatches(latency, inverted, first=None, last=None):
        first = latency if first is None else max(first, latency)
        last = total if last is None else last
        if first >= last:
            return 0, 0
        window = ((1 << (last - first)) - 1) << first
        expected = (ones_in << latency) ^ (window if inverted else 0)
        differ = (expected ^ ones_out) & window & ~unknown_out
        return bin(differ).count("1"), bin(unknown_out & window).count("1")

    matches = []
    for latency in range(search_limit + 1):
        for inverted in (False, True):
            differ, unknown = mismatches(latency, inverted)
            if differ == 0 and unknown == 0:
                matches.append((latency, inverted))
    return matches, mismatches


def analyse(chains, width, pattern, response_lines, states, sections):
    random_cycles, zero_cycles, _ = sections
    longest = max(len(entry["cells"]) for entry in chains.values())
    most_lockups = max(len(entry["lockups"]) for entry in chains.values())
    search_limit = longest + most_lockups
    results = []
    for bit in range(width):
        column = width - 1 - bit
        stream_in = [line[column] for line in pattern]
        stream_out = [line[column] for line in response_lines]
        matches, mismatches = analyse_output(stream_in, stream_out, search_limit)
        if len(matches) == 1:
            measured = f"{matches[0][0]}"
            measured_inversion = "inverted" if matches[0][1] else "true"
        elif not matches:
            measured, measured_inversion = "none", "-"
        else:
            measured, measured_inversion = "ambiguous", "-"
        if bit not in chains:
            results.append({"chain": bit, "missing": True, "measured": measured,
                            "measured_inversion": measured_inversion, "passed": False})
            continue

        entry = chains[bit]
        cells = len(entry["cells"])
        inverted = cells % 2 == 1
        shifted, unknown = mismatches(cells, inverted)
        section_errors = [
            mismatches(cells, inverted, 0, random_cycles)[0],
            mismatches(cells, inverted, random_cycles, random_cycles + zero_cycles)[0],
            mismatches(cells, inverted, random_cycles + zero_cycles)[0],
        ]

        wrong_flops = []
        for snapshot, cycle in enumerate(states["cycles"]):
            line = states["lines"][snapshot][states["order"].index(bit)]
            if len(line) != cells:
                raise CannotRun(f"chain {bit} has {len(line)} flops in the state file, {cells} in the chain file")
            for position, value in enumerate(line):
                driven = pattern[cycle - 1 - position][column]
                expected = driven if position % 2 == 1 else ("1" if driven == "0" else "0")
                if value != expected and position not in wrong_flops:
                    wrong_flops.append(position)

        passed = (shifted == 0 and unknown == 0 and matches == [(cells, inverted)] and not wrong_flops)
        results.append({
            "chain": bit,
            "missing": False,
            "level": entry["level"],
            "cells": cells,
            "lockups": len(entry["lockups"]),
            "inversion": "inverted" if inverted else "true",
            "measured": measured,
            "measured_inversion": measured_inversion,
            "sections": section_errors,
            "unknown": unknown,
            "wrong_flops": [entry["cells"][position] for position in sorted(wrong_flops)],
            "wrong_positions": sorted(wrong_flops),
            "passed": passed,
        })
    return results


def read_states(path, order, cycles):
    if not os.path.isfile(path):
        raise CannotRun(f"the simulation wrote no state file {path}")
    with open(path) as handle:
        lines = [line.strip().lower() for line in handle if line.strip()]
    count = len(order)
    if len(lines) != count * len(cycles):
        raise CannotRun(f"{path} has {len(lines)} lines, expected {count * len(cycles)}")
    return {"cycles": cycles, "order": order,
            "lines": [lines[index * count:(index + 1) * count] for index in range(len(cycles))]}


def write_table(path, chains, width, args):
    rows = [("chain", "input", "output", "flops", "lockup latches", "clock branches", "output")]
    for bit in range(width):
        entry = chains.get(bit)
        ports = (str(bit + args.chain_offset), f"``{args.scan_in}[{bit}]``", f"``{args.scan_out}[{bit}]``")
        if entry is None:
            rows.append(ports + ("none", "-", "-", "-"))
            continue
        cells = len(entry["cells"])
        rows.append(ports + (
            f"{cells:,}",
            str(len(entry["lockups"])),
            str(len(set(entry["clocks"]))),
            "inverted" if cells % 2 else "true",
        ))
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def balance(chains, tolerance):
    levels = {}
    for bit in sorted(chains):
        levels.setdefault(chains[bit]["level"], []).append(len(chains[bit]["cells"]))
    report = []
    for level, lengths in levels.items():
        mean = sum(lengths) / len(lengths)
        worst = max(abs(length - mean) / mean for length in lengths)
        report.append((level, lengths, mean, worst, worst <= tolerance))
    return report


def check_chains(chains, instances, label):
    """Every chained flop and lockup latch against the netlist of its level."""
    chained = set()
    for chain in sorted(chains):
        entry = chains[chain]
        for name in entry["cells"]:
            master = instances.get(name)
            if master is None:
                raise CannotRun(f"{label} chain {chain}: {name} is not in the netlist")
            if not master.startswith("SDFH"):
                raise CannotRun(f"{label} chain {chain}: {name} is a {master}, not a scan flop")
            chained.add(name)
        for _, name in entry["lockups"]:
            master = instances.get(name)
            if master is None or not master.startswith("DLL"):
                raise CannotRun(f"{label} chain {chain}: lockup latch {name} is {master or 'not in the netlist'}")
    if len(chained) != sum(len(entry["cells"]) for entry in chains.values()):
        raise CannotRun(f"the {label} chain file lists a flop twice")
    flops = {name for name, master in instances.items() if re.match(r"^(SDF|DFF)", master)}
    return chained, sorted(flops - chained)


def gather_chains(args, instances, tile_instances):
    """The chains of the design by scan port bit: the tiles' first, in the order of --tile, then its own."""
    chains = {}
    outside = []
    bit = 0
    if args.tile:
        tile_chains = read_chains(args.tile_chains)
        _, unchained = check_chains(tile_chains, tile_instances, args.tile_design)
        for tile in args.tile:
            if instances.get(tile) != args.tile_design:
                raise CannotRun(f"{tile} is {instances.get(tile) or 'not in the netlist'}, expected {args.tile_design}")
            for chain in sorted(tile_chains):
                entry = tile_chains[chain]
                chains[bit] = dict(entry, prefix=tile, level=args.tile_design)
                bit += 1
        outside.append((f"{args.tile_design}, each of {len(args.tile)}", len(unchained), unchained[:3]))
    if args.chains:
        own = read_chains(args.chains)
        _, unchained = check_chains(own, instances, args.design)
        first = bit if args.first_chain is None else args.first_chain
        for chain in sorted(own):
            if first + chain in chains:
                raise CannotRun(f"chain {chain} of {args.chains} falls on scan port bit {first + chain}, "
                                f"which a tile chain takes")
            chains[first + chain] = dict(own[chain], prefix="", level=args.design)
        outside.append((args.design, len(unchained), unchained[:3]))
    elif args.tile:
        flops = sorted(name for name, master in instances.items() if re.match(r"^(SDF|DFF)", master))
        outside.append((args.design, len(flops), flops[:3]))
    return chains, outside


def run(args):
    if not args.chains and not args.tile:
        raise CannotRun("no chain file was given")
    ports, instances = read_netlist(args.netlist, args.design)
    tile_instances = {}
    if args.tile:
        if not args.tile_netlist or not args.tile_chains:
            raise CannotRun("--tile needs --tile-netlist and --tile-chains")
        _, tile_instances = read_netlist(args.tile_netlist, args.tile_design)
    if args.sdf and not os.path.isfile(args.sdf):
        raise CannotRun(f"no delay file at {args.sdf}")
    if args.sdf and not (args.sdf_applied and args.sdf_missed and args.check_columns):
        raise CannotRun("a delay file needs the simulator's messages (--sdf-applied, --sdf-missed, --check-columns)")
    chains, outside = gather_chains(args, instances, tile_instances)
    if args.scan_in not in ports:
        raise CannotRun(f"the design has no port {args.scan_in}")
    width = ports[args.scan_in][1]
    beyond = [bit for bit in chains if bit >= width]
    if beyond:
        raise CannotRun(f"chains {beyond} lie beyond {args.scan_in}[{width - 1}:0]")
    missing = [bit for bit in range(width) if bit not in chains]

    levels = balance(chains, args.tolerance)
    balanced = all(level[4] for level in levels)
    print(f"chain files: {len(chains)} chains, {sum(len(entry['cells']) for entry in chains.values()):,} flops, "
          f"{sum(len(entry['lockups']) for entry in chains.values())} lockup latches"
          + (f", none for scan port bits {', '.join(str(bit) for bit in missing)}" if missing else ""))
    for level, lengths, mean, worst, passed in levels:
        shown = ", ".join(str(length) for length in lengths) if len(lengths) <= 8 \
            else f"{min(lengths)} to {max(lengths)} in {len(lengths)} chains"
        print(f"balance of {level}: lengths {shown}, mean {mean:.1f}, {100 * worst:.2f}% from the mean at most, "
              f"allowed {100 * args.tolerance:.0f}%: {'pass' if passed else 'FAIL'}")
    for level, count, first in outside:
        print(f"flops outside the chains in {level}: {count}" + (f" (first {', '.join(first)})" if first else ""))

    # stimulus
    longest = max(len(entry["cells"]) for entry in chains.values())
    most_lockups = max(len(entry["lockups"]) for entry in chains.values())
    random_cycles = longest + most_lockups + args.margin
    flush_cycles = longest + args.margin
    sections = (random_cycles, flush_cycles, flush_cycles)
    cycles = sum(sections)
    if not 0 <= args.strobe < args.period / 4:
        raise CannotRun(f"a strobe of {args.strobe:g} ns does not come before the rising edge at {args.period / 4:g} ns")
    if not 0 <= args.launch < args.period / 2:
        raise CannotRun(f"a launch {args.launch:g} ns after the rising edge does not come before the falling one")
    if args.margin < SNAPSHOTS:
        raise CannotRun(f"a margin of {args.margin} leaves no room for {SNAPSHOTS} snapshots")
    snapshot_cycles = list(range(random_cycles - SNAPSHOTS + 1, random_cycles + 1))
    generator = random.Random(args.seed)
    pattern = []
    for cycle in range(cycles):
        if cycle < random_cycles:
            pattern.append("".join(generator.choice("01") for _ in range(width)))
        elif cycle < random_cycles + flush_cycles:
            pattern.append("0" * width)
        else:
            pattern.append("1" * width)

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    files = {
        "stimulus": os.path.join(work, "stimulus.txt"),
        "response": os.path.join(work, "response.txt"),
        "state": os.path.join(work, "state.txt"),
        "annotation": os.path.join(work, "annotation.log"),
        "checks": os.path.join(work, "checks.tsv"),
    }
    for path in (files["response"], files["state"], files["annotation"], files["checks"]):
        if os.path.exists(path):
            os.remove(path)
    with open(files["stimulus"], "w") as handle:
        handle.write("\n".join(pattern) + "\n")

    # models, testbench and file list
    model_files, models = read_models(args.models)
    threshold_models = os.path.join(work, "threshold_models.v")
    masters = set(instances.values()) | set(tile_instances.values())
    if args.tile:
        masters.discard(args.tile_design)
    macro_files = [os.path.abspath(path) for path in args.macro]
    for path in macro_files:
        if not os.path.isfile(path):
            raise CannotRun(f"no macro model at {path}")
        with open(path) as handle:
            masters -= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
    write_threshold_models(threshold_models, masters, models)
    testbench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(args, args.template, testbench, ports, chains, width, cycles, snapshot_cycles, files)
    netlists = [os.path.abspath(args.netlist)]
    if args.tile:
        netlists.insert(0, os.path.abspath(args.tile_netlist))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for path in model_files + [threshold_models] + macro_files + netlists + [testbench]:
            handle.write(path + "\n")
    if args.table:
        write_table(args.table, chains, width, args)

    # simulation
    if not args.simulator:
        raise CannotRun("no simulator command was given")
    environment = dict(os.environ, SCAN_FILES=file_list, SCAN_TOP="scan_shift_tb", SCAN_WORK=work,
                       SCAN_SEED=str(args.seed), SCAN_CHECKS=files["checks"])
    log = os.path.join(work, "simulation.log")
    print(f"shift: {cycles:,} cycles at {args.period:g} ns ({random_cycles:,} random, "
          f"{flush_cycles:,} zeros, {flush_cycles:,} ones), seed {args.seed}")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(args.simulator, shell=True, cwd=work, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulator ran past {args.timeout} s (log {log})")
    seconds = time.monotonic() - start
    print(f"simulator: exit {status} after {seconds:.0f} s, log {log}")
    with open(log, errors="replace") as handle:
        log_lines = handle.readlines()
    if status != 0:
        sys.stdout.write("".join("    " + line for line in log_lines[-15:]))
        raise CannotRun(f"the simulator exited with {status}")

    # the delay file and the timing checks
    timing_failed = 0
    if args.sdf:
        counts = delay_annotation.macro_entries(args.sdf, args.macro_cell)
        annotated, detail = delay_annotation.judge(args.sdf, [line.rstrip("\n") for line in log_lines],
                                                   files["annotation"], args.sdf_applied, args.sdf_missed, counts)
        print(f"delays: {args.delays} of {args.sdf}: {detail}")
        if not annotated:
            raise CannotRun(f"the delay file was not annotated in full ({detail})")
        try:
            failures = delay_annotation.read_checks(files["checks"], args.check_columns.split(","))
        except ValueError as reason:
            raise CannotRun(str(reason))
        if failures is None:
            raise CannotRun(f"the simulation wrote no timing check report {files['checks']}")
        timing_failed = len(failures)
        print(f"timing checks: {delay_annotation.summarize_checks(failures)}")

    # the TAP's data register must read back what it was loaded with
    if args.tap:
        setup = [line.strip() for line in log_lines if line.startswith("scan setup:")]
        found = re.fullmatch(r"scan setup: captured ([01xz]+), loaded ([01]+)", setup[0]) if setup else None
        if not found:
            raise CannotRun(f"the simulation reported no TAP setup (log {log})")
        print(f"TAP setup: instruction {parse_tap(args.tap)[0]}, data register captured {found.group(1)} "
              f"after loading {found.group(2)}")
        if found.group(1) != found.group(2):
            raise CannotRun("the TAP did not hold the test setup")

    if not os.path.isfile(files["response"]):
        raise CannotRun(f"the simulation wrote no {files['response']}")
    with open(files["response"]) as handle:
        response_lines = [line.strip().lower() for line in handle if line.strip()]
    if len(response_lines) != cycles or any(len(line) != width for line in response_lines):
        raise CannotRun(f"{files['response']} has {len(response_lines)} lines, expected {cycles} of {width} bits")
    states = read_states(files["state"], sorted(chains), snapshot_cycles)

    results = analyse(chains, width, pattern, response_lines, states, sections)
    header = f"{'chain':>5} {'flops':>6} {'lockups':>7} {'output':>8} {'measured':>8} {'polarity':>8} " \
             f"{'random':>6} {'zeros':>5} {'ones':>5} {'x':>5} {'order':>5}  result"
    print(header)
    for result in results:
        number = result["chain"] + args.chain_offset
        if result["missing"]:
            print(f"{number:>5} {'-':>6} {'-':>7} {'-':>8} {result['measured']:>8} "
                  f"{result['measured_inversion']:>8} {'-':>6} {'-':>5} {'-':>5} {'-':>5} {'-':>5}  missing")
            continue
        random_errors, zero_errors, one_errors = result["sections"]
        print(f"{number:>5} {result['cells']:>6} {result['lockups']:>7} "
              f"{result['inversion']:>8} {result['measured']:>8} {result['measured_inversion']:>8} "
              f"{random_errors:>6} {zero_errors:>5} {one_errors:>5} {result['unknown']:>5} "
              f"{len(result['wrong_flops']):>5}  {'pass' if result['passed'] else 'FAIL'}")
    for result in results:
        if not result["missing"] and result["wrong_flops"]:
            shown = ", ".join(f"{position} {name}" for position, name
                              in zip(result["wrong_positions"][:4], result["wrong_flops"][:4]))
            print(f"chain {result['chain'] + args.chain_offset}: {len(result['wrong_flops'])} flops "
                  f"not holding their bit ({shown})")
    if missing:
        print(f"missing chains: {', '.join(str(bit + args.chain_offset) for bit in missing)} "
              f"(no chain file names them)")
    failed = sum(1 for result in results if not result["passed"])
    return failed, balanced, len(results), timing_failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True, help="module name of the netlist's top")
    parser.add_argument("--chains", help="chain file of the design's own chains")
    parser.add_argument("--first-chain", type=int,
                        help="scan port bit of the design's own chain 0, by default the one after the tiles' chains")
    parser.add_argument("--tile-netlist", help="netlist of the hardened tile")
    parser.add_argument("--tile-design", default="lsc_tile", help="module name of the tile")
    parser.add_argument("--tile-chains", help="chain file of the tile, with names inside the tile")
    parser.add_argument("--tile", action="append", default=[],
                        help="tile instance, in the order of the scan port bits that its chains take")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--template", required=True, help="testbench template")
    parser.add_argument("--work", required=True, help="build folder of the run")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIM", ""),
                        help="shell command that compiles and runs $SCAN_FILES with top $SCAN_TOP in $SCAN_WORK")
    parser.add_argument("--clock", action="append", default=[], help="shift clock input, in phase with the others")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE for an input that is not 0")
    parser.add_argument("--tap", help="INSTRUCTION:DATA in binary, loaded through the TAP before the shift")
    parser.add_argument("--tap-clock", default="tck")
    parser.add_argument("--tap-select", default="tap_tms")
    parser.add_argument("--tap-in", default="tap_tdi")
    parser.add_argument("--tap-out", default="tap_tdo")
    parser.add_argument("--period", type=float, default=5.0, help="shift period in ns")
    parser.add_argument("--strobe", type=float, default=0.0,
                        help="ns into each cycle at which the scan outputs are sampled, before the rising edge")
    parser.add_argument("--launch", type=float, default=0.0,
                        help="ns after each rising edge at the pins at which the next scan inputs are driven; "
                             "0 drives them before the edge")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tolerance", type=float, default=0.10, help="allowed spread of a chain from its level's mean")
    parser.add_argument("--chain-offset", type=int, default=0, help="number of the level's first chain")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulator")
    parser.add_argument("--table", help="reStructuredText table of the chains to write")
    parser.add_argument("--sdf", help="delay file to annotate, for a run with cell and wire delays")
    parser.add_argument("--delays", choices=sorted(delay_annotation.VALUES), default="max",
                        help="which delays of the file's triples")
    parser.add_argument("--macro-cell", action="append", default=[],
                        help="cell type whose model has no specify block, whose entries the simulator may leave out")
    parser.add_argument("--sdf-applied", help="pattern of the annotation log's line, with the group file")
    parser.add_argument("--sdf-missed", help="pattern of the simulator's line on entries left out, "
                                             "with the groups file and count")
    parser.add_argument("--check-columns",
                        help="columns of time (ps), instance and check in the simulator's timing check report")
    args = parser.parse_args()
    if not args.clock:
        args.clock = ["clk"]

    try:
        failed, balanced, count, timing_failed = run(args)
    except CannotRun as reason:
        print(f"scan shift: FAIL (could not run: {reason})")
        sys.exit(1)
    if failed or not balanced or timing_failed:
        parts = [f"{failed} of {count} chains"] if failed else []
        if not balanced:
            parts.append("balance")
        if timing_failed:
            parts.append(f"{timing_failed} timing checks")
        print(f"scan shift: FAIL ({', '.join(parts)})")
        sys.exit(1)
    print(f"scan shift: PASS ({count} chains)")


if __name__ == "__main__":
    main()
