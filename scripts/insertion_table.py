#!/usr/bin/env python3
"""Prints the clock insertion delay table of the integration notes.

insertion_table.py VIEWS_RAW REPORT_JSON [--transition NS]

VIEWS_RAW holds one revision's timing views (chest_slow.lib, chest_typ.lib,
chest_fast.lib) and the logs of the sessions that wrote them
(views_CORNER.log, with lines 'views: insertion CLOCK CORNER MEAN').
REPORT_JSON is a whole sign-off run's report, whose port_skew items give the
mean arrival at the port registers of each clock and corner.

For each clock pin and corner the table gives the least and the most clock
tree path of the timing view (rise, at the given input transition), the
views' mean arrival at the registers, and sign-off's mean. Any figure that
cannot be found stops the script with an error.
"""
import argparse
import json
import re
import sys

CLOCKS = ["clk_core", "hclk", "clk_fe"]
CORNERS = [("slow", "slow", "slow_1p08V_125C"), ("typ", "typical", "typ_1p20V_25C"), ("fast", "fast", "fast_1p32V_m40C")]


def fail(message):
    print(f"insertion_table: {message}", file=sys.stderr)
    sys.exit(1)


def numbers(text):
    return [float(v) for v in text.replace('"', "").split(",")]


def interpolate(index, values, x):
    if len(index) != len(values):
        fail(f"index of {len(index)} points against {len(values)} values")
    if x < index[0] or x > index[-1]:
        fail(f"transition {x} outside the table {index[0]}..{index[-1]}")
    for i in range(len(index) - 1):
        if index[i] <= x <= index[i + 1]:
            t = (x - index[i]) / (index[i + 1] - index[i])
            return values[i] + t * (values[i + 1] - values[i])
    fail("no interval")


def tree_paths(lib_text, pin, transition):
    """The rise values of min_clock_tree_path and max_clock_tree_path of one pin."""
    templates = {}
    for m in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", lib_text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', m.group(2))
        if index:
            templates[m.group(1)] = numbers(index.group(1))
    start = re.search(r"\bpin\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(pin), lib_text)
    if not start:
        fail(f"no pin {pin}")
    depth, i = 1, start.end()
    while depth:
        c = lib_text[i]
        depth += c == "{"
        depth -= c == "}"
        i += 1
    body = lib_text[start.end():i]
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        m = re.search(r"timing_type\s*:\s*%s\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\(([^)]*)\)" % kind, body)
        if not m:
            fail(f"no {kind} rise table on {pin}")
        if m.group(1) not in templates:
            fail(f"no template {m.group(1)}")
        found[kind] = interpolate(templates[m.group(1)], numbers(m.group(2)), transition)
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views_raw")
    parser.add_argument("report")
    parser.add_argument("--transition", type=float, default=0.1)
    args = parser.parse_args()

    report = json.load(open(args.report))
    items = {}
    for check in report["checks"].values():
        for item in check.get("items", []):
            items[item["name"]] = item.get("text", "")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for head in ["Clock", "Corner", "Least (ns)", "Most (ns)", "Mean (ns)", "Sign-off mean (ns)"]:
        print(f"   {'*' if head == 'Clock' else ' '} - {head}")
    for clock in CLOCKS:
        for corner, word, signoff_corner in CORNERS:
            lib_text = open(f"{args.views_raw}/chest_{corner}.lib").read()
            least, most = tree_paths(lib_text, clock, args.transition)
            log = open(f"{args.views_raw}/views_{corner}.log").read()
            m = re.search(r"^views: insertion %s %s ([0-9.]+)$" % (clock, corner), log, re.M)
            if not m:
                fail(f"no views mean of {clock} at {corner}")
            name = f"port_skew/func/{signoff_corner}/{clock}"
            if name not in items:
                fail(f"no sign-off item {name}")
            s = re.search(r"mean ([0-9.]+)", items[name])
            if not s:
                fail(f"no mean in {name}: {items[name]}")
            row = [f"``{clock}``", word, f"{least:.3f}", f"{most:.3f}", f"{float(m.group(1)):.3f}", f"{float(s.group(1)):.3f}"]
            for n, cell in enumerate(row):
                print(f"   {'*' if n == 0 else ' '} - {cell}")


if __name__ == "__main__":
    main()
