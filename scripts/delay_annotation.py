"""Annotation of a delay file in the gate simulations, and the judgement of the simulator's messages about it."""

import csv
import os
import re

VALUES = {"min": "MINIMUM", "max": "MAXIMUM"}
CHECK_LINE = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE)\s")


def annotation_call(sdf, scope, delays, log):
    # Annotated a picosecond after the start: at time zero the clock tree's
    # nets are still unknown while the first data settles, and the flops
    # would lose the random start state that the TAP needs.
    return f'initial #0.001 $sdf_annotate("{sdf}", {scope}, , "{log}", "{VALUES[delays]}");'


def macro_entries(sdf, macros):
    """Delay and check entries of the cells of the given types, whose models have no specify block."""
    counts = {macro: [0, 0, 0] for macro in macros}
    current = None
    with open(sdf, errors="replace") as handle:
        for line in handle:
            found = re.match(r'^\s*\(CELLTYPE "([^"]+)"\)', line)
            if found:
                current = counts.get(found.group(1))
                if current is not None:
                    current[0] += 1
                continue
            if current is None:
                continue
            if "(IOPATH " in line:
                current[1] += 1
            elif CHECK_LINE.match(line):
                current[2] += 1
    return counts


def judge(sdf, output_lines, log_path, applied, missed, counts):
    """(passed, detail) for one run: the annotation log must name the file, and every entry left out must be a macro's."""
    sdf = os.path.abspath(sdf)
    applied_pattern = re.compile(applied)
    missed_pattern = re.compile(missed)
    if not os.path.isfile(log_path):
        return False, f"no annotation log {log_path}"
    with open(log_path, errors="replace") as handle:
        done = [found for found in map(applied_pattern.match, handle.read().splitlines()) if found]
    if not any(os.path.abspath(found.group("file")) == sdf for found in done):
        return False, f"{log_path} does not report {sdf} as annotated"
    left_out = sum(int(found.group("count")) for found in map(missed_pattern.match, output_lines)
                   if found and os.path.abspath(found.group("file")) == sdf)
    explained = sum(paths + checks for _, paths, checks in counts.values())
    parts = ", ".join(f"{cells} {macro} ({paths} paths, {checks} checks)"
                      for macro, (cells, paths, checks) in counts.items() if cells)
    if left_out == 0:
        return True, "every entry annotated" + (f", the macros at their pins: {parts}" if parts else "")
    if left_out != explained:
        return False, f"{left_out} entries left out, where the macros explain {explained}" \
            + (f" ({parts})" if parts else "")
    return True, f"{left_out} entries left out, exactly those of the macros, which run without delays: {parts}"


def read_checks(path, columns, expected=None):
    """Timing check failures from the simulator's report, less those on instances that match `expected`, as
    (time, instance, check, data event time or None)."""
    if not os.path.isfile(path):
        return None
    time_column, instance_column, check_column = columns[:3]
    event_column = columns[3] if len(columns) > 3 else None
    failures = []
    with open(path, errors="replace") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path} has no column {', '.join(missing)}")
        for row in reader:
            if expected and re.search(expected, row[instance_column]):
                continue
            event = float(row[event_column]) if event_column else None
            failures.append((float(row[time_column]), row[instance_column], row[check_column], event))
    return failures


def read_watch(path):
    """Changes of the watched pins, {(instance, pin): [(time in ps, value)]}, from the bench shell's log."""
    if not os.path.isfile(path):
        return None
    changes = {}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit():
                raise ValueError(f"{path}, line {number}: not time, instance, pin and value")
            changes.setdefault((fields[1], fields[2]), []).append((int(fields[0]), fields[3]))
    return changes


def unselected_scan_input(failure, watched, changes, pins):
    """True where a check on a watched flop fired on a change of its scan input alone, with its scan enable at 0.

    The kit's flop model checks the scan input whatever the scan enable holds, but with the enable at 0 the
    scan input cannot reach the flop, so such a check says nothing about the function."""
    _, instance, _, event = failure
    if event is None:
        return False
    name = next((item for item in watched if instance.endswith("." + item)), None)
    if name is None:
        return False
    data, scan_input, scan_enable = pins
    at_event = lambda pin: [value for time, value in changes.get((name, pin), []) if time == event]
    before = [value for time, value in changes.get((name, scan_enable), []) if time <= event]
    return bool(at_event(scan_input)) and not at_event(data) and not at_event(scan_enable) \
        and bool(before) and before[-1] == "0"


def summarize_checks(failures, shown=4):
    by_check = {}
    for _, _, check, _ in failures:
        by_check[check] = by_check.get(check, 0) + 1
    instances = sorted({instance for _, instance, _, _ in failures})
    text = f"{len(failures)} failed timing checks on {len(instances)} instances"
    if failures:
        text += " (" + ", ".join(f"{count} {check}" for check, count in sorted(by_check.items())) + "; first " \
            + ", ".join(f"{instance} {check} at {time:g} ps" for time, instance, check, _ in sorted(failures, key=lambda failure: failure[:3])[:shown]) + ")"
    return text
