#!/usr/bin/env python3
"""Markers of the flow's DRC deck over a whole die, by rule.

Usage: drc_full.py LEVEL.lyrdb --stock STOCK.lyrdb --windows VIOLATIONS.txt [--level NAME]

LEVEL.lyrdb is the KLayout report of the flow's ASAP7 deck run on a level's
whole GDS. STOCK.lyrdb is the same deck's report on a stock block, the
flow's own gcd design built by the stock flow. VIOLATIONS.txt is the marker
list of a sign-off run's DRC item, which drew part of the die in windows and
passed with those markers uncounted.

Each rule with a marker on the whole die is listed with its count and
whether the stock block breaks it too and whether the sign-off run's windows
held it. A rule in neither is a finding: a marker that neither a stock block
nor the drawn windows explain. The deck names one rule with blanks only; its
description's first word names it (M1.S.2).

Exit status 0 when every rule is explained, 1 when a rule is a finding or a
report cannot be read.
"""

import argparse
import collections
import sys
import xml.etree.ElementTree as ET


def rule_names(root):
    names = {}
    categories = root.find("categories")
    if categories is None:
        raise ValueError("no categories")
    for category in categories:
        name = (category.findtext("name") or "").strip("' ")
        description = category.findtext("description") or ""
        if not name:
            name = description.split(":")[0].strip()
        names[(category.findtext("name") or "").strip("'")] = name
    return names


def markers(path):
    root = ET.parse(path).getroot()
    names = rule_names(root)
    counts = collections.Counter()
    items = root.find("items")
    if items is None:
        raise ValueError("no items section")
    for item in items:
        raw = (item.findtext("category") or "").strip("'")
        counts[names.get(raw, raw.strip() or "?")] += 1
    return counts, len(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--stock", required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--level", default="")
    options = parser.parse_args()
    try:
        counts, rules = markers(options.report)
        stock, _ = markers(options.stock)
        windows = collections.Counter(line.split()[0] for line in open(options.windows) if line.strip())
    except (OSError, ET.ParseError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the reports: {error}")
        print("drc_full: FAIL")
        return 1
    findings = []
    print(f"{options.level}: {sum(counts.values())} markers in {len(counts)} of {rules} rules")
    print(f"  {'rule':<14} {'whole die':>10} {'stock block':>12} {'sign-off windows':>17}")
    for rule in sorted(counts):
        print(f"  {rule:<14} {counts[rule]:>10} {stock.get(rule, 0):>12} {windows.get(rule, 0):>17}")
        if not stock.get(rule) and not windows.get(rule):
            findings.append(rule)
    for rule in findings:
        print(f"FAIL {rule}: {counts[rule]} markers that neither the stock block nor the sign-off windows show")
    print(f"drc_full: {'PASS' if not findings else 'FAIL'}")
    return 0 if not findings else 1


if __name__ == "__main__":
    sys.exit(main())
