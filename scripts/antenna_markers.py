#!/usr/bin/env python3
"""Reads the marker database of the kit's antenna deck, run with each
protection diode counted only from the metal that joins it, and passes only on
a report that names the deck's rules and holds no marker."""
import sys
import xml.etree.ElementTree as ET

SUMMARY = "strict antennas"
USAGE = "usage: antenna_markers.py REPORT.lyrdb TOP_CELL"
# the rules that every run of the deck reports, marked or not
REQUIRED_RULES = ("Ant.a", "Ant.b_Metal1", "Ant.b_Metal5", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.d_TopVia2")
REPORT_LIMIT = 10


def fail(text):
    print(f"{SUMMARY}: FAIL, {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail(USAGE)
    report, top_cell = sys.argv[1], sys.argv[2]
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    if root.tag != "report-database":
        fail(f"{report} is not a marker database")
    read_top = root.findtext("top-cell")
    if read_top != top_cell:
        fail(f"{report} checked cell {read_top}, not {top_cell}")
    categories = root.find("categories")
    rules = [] if categories is None else [c.findtext("name") for c in categories.findall("category")]
    missing = [rule for rule in REQUIRED_RULES if rule not in rules]
    if missing:
        fail(f"{report} has no result for {', '.join(missing)}: the deck did not run whole")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no marker section")
    counts = {}
    for item in items.findall("item"):
        rule = item.findtext("category")
        if rule is None:
            fail(f"{report} holds a marker without a rule")
        rule = rule.strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    unknown = [rule for rule in counts if rule not in rules]
    if unknown:
        fail(f"{report} holds markers of unknown rules: {', '.join(unknown)}")
    total = sum(counts.values())
    if total:
        worst = sorted(counts.items(), key=lambda entry: -entry[1])[:REPORT_LIMIT]
        listed = ", ".join(f"{rule} {count}" for rule, count in worst)
        fail(f"{total} markers in {top_cell}: {listed}")
    print(f"{SUMMARY}: PASS, {top_cell}, 0 markers in {len(rules)} rules, "
          "each diode counted from the metal that joins it")


if __name__ == "__main__":
    main()
