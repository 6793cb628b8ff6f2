#!/usr/bin/env python3
"""Counts the markers of a KLayout report database by rule, and fails on any
marker of a rule that the flow's stock blocks do not break."""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

# Rules that the ASAP7 deck flags on the flow's own stock layout, each with
# the run that breaks it. The run is `make drc-gcd`: the stock gcd design of
# OpenROAD-flow-scripts built with the router and the flow's settings.
STOCK_RULES = {
    "GATE.S.1": "drc-gcd",
    "LIG.S.4-5": "drc-gcd",
    "M4.S.5": "drc-gcd",
    "V1.S.4": "drc-gcd",
    "V2.M3.AUX.2": "drc-gcd",
    "V4.M5.AUX.2": "drc-gcd",
    "V5.M6.AUX.2": "drc-gcd",
}

RULE_PREFIX = re.compile(r"^\s*([A-Za-z0-9_.\-]+)\s*:")
DECK_OUTPUT = re.compile(r'^[^#\n]*\.output\(\s*"([^"]*)"\s*(?:,\s*"([^"]*)")?', re.MULTILINE)


def fail(text):
    print(f"drc summary: FAIL ({text})")
    sys.exit(1)


# The deck names some outputs oddly: a blank name (M1.S.2), or the name and
# description run together ("V1.AUX.1V1.AUX.1 : ..."). Both are read back to
# the rule that the description starts with.
def rule_of(name, description):
    rule = name.strip()
    if not rule or " : " in rule:
        match = RULE_PREFIX.match(description or "") or RULE_PREFIX.match(rule)
        if not match:
            return None
        rule = match.group(1)
        half = len(rule) // 2
        if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
            rule = rule[:half]
    return rule


def unquote(text):
    text = text or ""
    if len(text) >= 2 and text[0] == text[-1] and text[0] in "'\"":
        text = re.sub(r"\\(.)", r"\1", text[1:-1])
    return text


def read_report(path):
    top = None
    categories = {}
    markers = collections.Counter()
    cells = collections.defaultdict(set)
    unknown = collections.Counter()
    path_in_tree = []
    try:
        for event, element in ElementTree.iterparse(path, events=("start", "end")):
            if event == "start":
                path_in_tree.append(element.tag)
                continue
            path_in_tree.pop()
            if element.tag == "top-cell" and path_in_tree == ["report-database"]:
                top = (element.text or "").strip()
            elif element.tag == "category" and path_in_tree[-1:] == ["categories"]:
                name = element.findtext("name") or ""
                categories[name] = element.findtext("description") or ""
                element.clear()
            elif element.tag == "item":
                name = unquote(element.findtext("category"))
                if name in categories:
                    markers[name] += 1
                    cells[name].add(element.findtext("cell") or "")
                else:
                    unknown[name] += 1
                element.clear()
    except FileNotFoundError:
        fail(f"could not read: no report at {path}")
    except (OSError, ElementTree.ParseError) as error:
        fail(f"could not read {path}: {error}")
    return top, categories, markers, cells, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report database (.lyrdb) of the deck")
    parser.add_argument("--top", help="top cell that the report must be of")
    parser.add_argument("--counts", help="markers by rule, written as TSV")
    parser.add_argument("--deck", help="the platform's deck: its rules that the report lacks are "
                        "named as not run")
    args = parser.parse_args()

    top, categories, markers, cells, unknown = read_report(args.report)
    if not categories:
        fail(f"could not read: {args.report} has no rules")
    if unknown:
        fail(f"could not read: markers of rules that {args.report} does not list: "
             + ", ".join(f"{name!r} {count}" for name, count in unknown.items()))
    if args.top and top != args.top:
        fail(f"{args.report} is of top cell {top!r}, not {args.top}")

    by_rule = collections.Counter()
    rule_cells = collections.defaultdict(set)
    described = {}
    for name, description in categories.items():
        rule = rule_of(name, description)
        if rule is None:
            fail(f"could not read the rule of category {name!r}")
        by_rule[rule] += markers[name]
        rule_cells[rule] |= cells[name]
        described.setdefault(rule, description)

    total = sum(by_rule.values())
    print(f"drc report: {args.report}, top {top}, {len(by_rule)} rules, {total} markers")
    rows = [(rule, count) for rule, count in sorted(by_rule.items()) if count]
    if rows:
        print(f"{'rule':<22} {'markers':>8} {'cells':>6}  stock run")
        for rule, count in rows:
            print(f"{rule:<22} {count:>8} {len(rule_cells[rule]):>6}  {STOCK_RULES.get(rule, '-')}")

    if args.counts:
        with open(args.counts, "w") as counts:
            counts.write("rule\tmarkers\tcells\tstock_run\tdescription\n")
            for rule, count in rows:
                counts.write(f"{rule}\t{count}\t{len(rule_cells[rule])}\t"
                             f"{STOCK_RULES.get(rule, '')}\t{described[rule]}\n")

    not_run = []
    if args.deck:
        try:
            with open(args.deck) as deck:
                names = DECK_OUTPUT.findall(deck.read())
        except OSError as error:
            fail(f"could not read the deck: {error}")
        for name, description in names:
            rule = rule_of(name, description)
            if rule and rule not in by_rule and rule not in not_run:
                not_run.append(rule)
        if not_run:
            print(f"not run: {len(not_run)} rules of the deck: {', '.join(not_run)}")
    new = [(rule, count) for rule, count in rows if rule not in STOCK_RULES]
    stock = sum(count for rule, count in rows if rule in STOCK_RULES)
    if new:
        fail(f"{len(new)} rules outside the stock list: "
             + ", ".join(f"{rule} {count}" for rule, count in new))
    left_out = f"; {len(not_run)} rules not run" if not_run else ""
    print(f"drc summary: PASS ({stock} markers, all of rules that stock blocks break{left_out})")


if __name__ == "__main__":
    main()
