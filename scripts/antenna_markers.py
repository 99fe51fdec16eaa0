"""Counts the markers of an antenna deck's report (a KLayout .lyrdb) by rule.

Usage: python3 antenna_markers.py REPORT.lyrdb [--expect-markers]
Exit 0 when the report holds no marker (or, with --expect-markers, at least one); exit 1 otherwise,
and on a missing or unreadable report, or one without its list of rules."""
import sys
import xml.etree.ElementTree as ET
from collections import Counter


def main(path, expect_markers):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"error: cannot read {path}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"error: {path} has no categories or no items section")
    rules = [category.findtext("name") for category in categories.iter("category")]
    # the deck's first and last rules: a report without them comes from a run that did not finish
    missing = [rule for rule in ("Ant.a", "Ant.b_TopMetal2", "Ant.i") if rule not in rules]
    if missing:
        sys.exit(f"error: {path} lacks the rules {', '.join(missing)}, so the deck did not run all its checks")
    counts = Counter()
    for item in items.iter("item"):
        category = item.findtext("category")
        if category is None:
            sys.exit(f"error: {path} holds an item without a rule")
        counts[category.strip("'")] += 1
    total = sum(counts.values())
    print(f"antenna: {path}: {len(rules)} rules, {total} markers")
    for rule, count in sorted(counts.items()):
        print(f"antenna:   {rule} {count}")
    return 0 if (total > 0) == expect_markers else 1


if __name__ == "__main__":
    arguments = [argument for argument in sys.argv[1:] if argument != "--expect-markers"]
    if len(arguments) != 1:
        sys.exit(__doc__)
    sys.exit(main(arguments[0], "--expect-markers" in sys.argv[1:]))
