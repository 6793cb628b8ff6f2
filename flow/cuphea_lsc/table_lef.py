#!/usr/bin/env python3
"""Writes the table's abstract with its M4 supply stripes and obstruction held
back from the pin edge, so that the router can reach every pin."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clearance", type=float, required=True, help="um from the west edge")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # M4 rectangles of the supply pins and of the obstruction
    moved = 0

    def pull_back(block):
        nonlocal moved
        lines = []
        layer = None
        for line in block.split("\n"):
            match = re.match(r"\s*LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
            rect = re.match(r"(\s*RECT\s+)([\d.]+)(\s+[\d.]+\s+)([\d.]+)(.*)$", line)
            if rect and layer == "M4" and float(rect.group(2)) < args.clearance < float(rect.group(4)):
                line = f"{rect.group(1)}{args.clearance:.3f}{rect.group(3)}{rect.group(4)}{rect.group(5)}"
                moved += 1
            lines.append(line)
        return "\n".join(lines)

    for name in ("PIN VDD", "PIN VSS", "OBS"):
        start = text.find(name)
        if start < 0:
            sys.exit(f"table abstract: no {name} in {args.source}")
        end = text.find("END", start + len(name)) if name == "OBS" else text.find("END " + name.split()[1], start)
        text = text[:start] + pull_back(text[start:end]) + text[end:]

    if moved == 0:
        sys.exit(f"table abstract: no M4 shape of the supply or obstruction in {args.source}")
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"table abstract: {moved} M4 shapes start {args.clearance} um from the pin edge")


if __name__ == "__main__":
    main()
