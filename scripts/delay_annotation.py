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
    """Timing check failures from the simulator's report, less those on instances that match `expected`."""
    if not os.path.isfile(path):
        return None
    time_column, instance_column, check_column = columns
    failures = []
    with open(path, errors="replace") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path} has no column {', '.join(missing)}")
        for row in reader:
            if expected and re.search(expected, row[instance_column]):
                continue
            failures.append((float(row[time_column]), row[instance_column], row[check_column]))
    return failures


def summarize_checks(failures, shown=4):
    by_check = {}
    for _, _, check in failures:
        by_check[check] = by_check.get(check, 0) + 1
    instances = sorted({instance for _, instance, _ in failures})
    text = f"{len(failures)} failed timing checks on {len(instances)} instances"
    if failures:
        text += " (" + ", ".join(f"{count} {check}" for check, count in sorted(by_check.items())) + "; first " \
            + ", ".join(f"{instance} {check} at {time:g} ps" for time, instance, check in sorted(failures)[:shown]) + ")"
    return text
