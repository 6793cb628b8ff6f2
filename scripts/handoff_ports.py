#!/usr/bin/env python3
"""Sets the port figures of the top's timing model beside those of the routed top, from the router's tables."""

import argparse
import os
import sys

FIGURES = {
    ("in", "setup"): "input setup requirement",
    ("in", "hold"): "input hold requirement",
    ("out", "setup"): "output delay, latest",
    ("out", "hold"): "output delay, earliest",
}
GROUPS = {"lanes": "lanes", "l1": "L1 request", "pt": "pending-table read", "ahb": "AHB-Lite", "tap": "TAP"}


def read_rows(path):
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 8:
                    raise SystemExit(f"handoff ports: FAIL (a line of {path} is not understood: {line.strip()})")
                group, direction, check, corner, figure, slack, port, table = fields
                rows[(group, direction, check)] = (corner, float(figure), float(slack), port, table == "yes")
    except OSError as error:
        raise SystemExit(f"handoff ports: FAIL (could not read {path}: {error.strerror})")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the router's port tables")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = [
        "cuphea_lsc: port timing of the timing model against the routed top",
        "",
        "Both are timed with the func constraints of the hand-off, setup at SS and hold at FF. The routed",
        "top reads its final database with the extracted parasitics. The model session holds one instance",
        "of cuphea_lsc_SS.lib or cuphea_lsc_FF.lib with the same clocks, drivers, loads and design-wide",
        "derates, and port delays counted from the clock port with the reference register's arrival added.",
        "A requirement counts from the clock edge at the clk, hclk or tck port: an input must be valid that",
        "long before the capturing edge (setup) or held that long after the launching edge (hold). An output",
        "delay counts from the launching edge at the port. Each figure is the worst of its group, and the",
        "slack is that of the same path. The model session has no reference register, so its output slacks",
        "lack the common-path credit that the routed top gives between the launching register and that",
        "register: compare the delays. Figures marked * rest on the tables' typical view and are estimates.",
        "",
        f"{'group':<20} {'figure':<25} {'corner':<6} {'model':>9} {'routed':>9} {'diff':>7} "
        f"{'slack model':>12} {'slack routed':>13}  worst port (routed)",
    ]
    missing = []
    for check in ("setup", "hold"):
        model = read_rows(os.path.join(args.work, f"ports_model_{check}.tsv"))
        routed = read_rows(os.path.join(args.work, f"ports_routed_{check}.tsv"))
        for group, label in GROUPS.items():
            for direction in ("in", "out"):
                key = (group, direction, check)
                if key not in model or key not in routed:
                    missing.append(f"{label} {direction} {check}")
                    continue
                corner, model_figure, model_slack, _, _ = model[key]
                _, routed_figure, routed_slack, port, table = routed[key]
                mark = "*" if table else ""
                lines.append(
                    f"{label:<20} {FIGURES[(direction, check)]:<25} {corner:<6} {model_figure:>9.1f} "
                    f"{routed_figure:>8.1f}{mark:1} {model_figure - routed_figure:>7.1f} {model_slack:>12.1f} "
                    f"{routed_slack:>13.1f}  {port}")
    if missing:
        print(f"handoff ports: FAIL (no figure for {', '.join(missing)})")
        sys.exit(1)
    lines.append("")
    lines.append("Times in ps.")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
