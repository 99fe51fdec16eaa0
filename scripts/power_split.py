import argparse
import csv
import json
import math
import os
import re

import netlist

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ("clk_core", "hclk", "clk_fe")
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
FLOPS = ("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_sdfbbp")
LATCHES = ("sg13g2_dllr", "sg13g2_dlhr", "sg13g2_dlhq")
REGISTERS = FLOPS + LATCHES
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tap", "sg13g2_antenna")
ABSENT_ALLOWED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")
CLOCK_PIN = re.compile(r"^(CLK|GATE|GATE_N|[AB]_CLK)$")


def unit(instance):
    # names without hierarchy were made by synthesis or the layout flow
    parts = instance.split(".")
    if len(parts) == 1 or instance.startswith("_"):
        return "unassigned"
    if parts[0] == "u_core" and len(parts) > 2:
        return "u_core." + parts[1]
    return parts[0]


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            netlist.fail(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != 6 or len(values) != 4 or not all(map(math.isfinite, values)):
                netlist.fail(f"{path}:{number}: cannot parse {line.strip()[:120]!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                netlist.fail(f"{path}:{number}: internal + switching + leakage is not total_w")
            if fields[0] in rows:
                netlist.fail(f"{path}:{number}: instance {fields[0]} twice")
            rows[fields[0]] = (fields[1], values[:3])
    return rows


def is_buffer(library, cell_type):
    inputs, outputs = library.inputs[cell_type], library.outputs[cell_type]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = re.sub(r"[()\s]", "", library.function.get((cell_type, outputs[0]), ""))
    return function in (inputs[0], "!" + inputs[0])


def clock_tree(design, library):
    tree = set()
    todo = list(CLOCK_PORTS)
    seen = set()
    for port in CLOCK_PORTS:
        if port not in design.inputs:
            netlist.fail(f"clock port {port} is not an input of {design.top}")
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in design.loads.get(net, []):
            cell_type = design.cell_type(cell) if cell else "an output port"
            if cell and (is_buffer(library, cell_type) or cell_type in CLOCK_GATES and pin == "CLK"):
                tree.add(cell)
                todo.extend(design.output_nets(cell))
            elif cell and cell_type.startswith(REGISTERS + ("RM_",)) and CLOCK_PIN.match(pin):
                continue
            elif not cell_type.startswith("sg13g2_antenna"):
                netlist.fail(f"clock net {net} reaches pin {pin} of {cell} ({cell_type}), "
                             "which is no buffer, inverter, clock gate or register or SRAM clock pin")
    return tree


def classify(design, library, tree):
    classes = {}
    for name, (cell_type, _) in design.cells.items():
        if cell_type.startswith("RM_"):
            classes[name] = "SRAMs"
        elif name in tree:
            classes[name] = "clock tree"
        elif cell_type.startswith(REGISTERS):
            classes[name] = "registers"
        elif cell_type in CLOCK_GATES:
            netlist.fail(f"clock gate {name} is not on the clock network of {', '.join(CLOCK_PORTS)}")
        elif cell_type in library.sequential:
            netlist.fail(f"{name} is a sequential {cell_type} that no register prefix names")
        else:
            classes[name] = "other logic"
    return classes


def add(sums, key, values):
    entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index, value in enumerate(values):
        entry[index + 1] += value * 1000.0


def mw(value, digits):
    return f"{round(value, digits) + 0.0:.{digits}f}"  # + 0.0 prints -0.0 as 0.000


def format_table(title, first, sums, keys):
    lines = [title, f"{first:<34} {'count':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>9}"]
    for key in keys:
        count, internal, switching, leakage = sums.get(key, [0, 0.0, 0.0, 0.0])
        lines.append(f"{key:<34} {count:>7} {mw(internal, 3):>9} {mw(switching, 3):>9} {mw(leakage, 4):>8} "
                     f"{mw(internal + switching + leakage, 3):>9}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="power of the sign-off instance table by class and unit")
    parser.add_argument("table", help="per-instance power table (instances.tsv)")
    parser.add_argument("netlist", help="routed netlist of the same layout (final.v)")
    parser.add_argument("--report", help="sign-off report.json whose figures.power_mw the classes must add to")
    parser.add_argument("--csv", help="write the tables also as CSV")
    args = parser.parse_args()
    for path in (args.table, args.netlist, args.report):
        if path and not os.path.isfile(path):
            netlist.fail(f"missing input {path}")
    rows = read_table(args.table)
    try:
        library = netlist.Library()
        design = netlist.Netlist(args.netlist, library)
    except netlist.ReportError as error:
        netlist.fail(str(error))
    extra = sorted(set(rows) - set(design.cells))
    if extra:
        netlist.fail(f"{len(extra)} instances of the table are not in {args.netlist}, first {extra[0]}")
    absent = [name for name in design.cells if name not in rows]
    for name in absent:
        if not design.cell_type(name).startswith(ABSENT_ALLOWED):
            netlist.fail(f"{name} ({design.cell_type(name)}) of {args.netlist} is not in {args.table}")
    for name, (cell_type, _) in rows.items():
        if cell_type != design.cell_type(name):
            netlist.fail(f"{name} is {cell_type} in the table and {design.cell_type(name)} in the netlist")

    classes = classify(design, library, clock_tree(design, library))
    by_class, registers, gates = {}, {}, {}
    for name, cell_class in classes.items():
        cell_type = design.cell_type(name)
        values = rows[name][1] if name in rows else (0.0, 0.0, 0.0)
        add(by_class, cell_class, values)
        if cell_type in CLOCK_GATES:
            add(by_class, "  of which clock gates", values)
            add(gates, unit(name), values)
        if cell_class == "registers":
            add(by_class, "  of which flip-flops" if cell_type.startswith(FLOPS) else "  of which latches", values)
            add(registers, unit(name), values)
        if cell_type.startswith(PHYSICAL):
            add(by_class, "  of which fill, tap, decap, diode", values)
        add(by_class, "total", values)

    total = by_class["total"][1] + by_class["total"][2] + by_class["total"][3]
    if args.report:
        with open(args.report) as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" not in figures:
            netlist.fail(f"{args.report} has no figures.power_mw")
        reference, source = figures["power_mw"], f"figures.power_mw of {args.report}"
    else:
        reference, source = sum(sum(values) for _, values in rows.values()) * 1000.0, f"total_w of {args.table}"
    if abs(total - reference) > 0.01:
        netlist.fail(f"the classes add to {total:.3f} mW, the report's total is {reference:.3f} mW")

    keys = ["clock tree", "  of which clock gates", "registers", "  of which flip-flops", "  of which latches",
            "SRAMs", "other logic", "  of which fill, tap, decap, diode", "total"]
    tables = [("Power by class, mW", "class", by_class, keys),
              ("Registers by unit, mW", "unit", registers, sorted(registers) + ["total"]),
              ("Clock gates by unit, mW", "unit", gates, sorted(gates) + ["total"])]
    registers["total"] = by_class["registers"]
    gates["total"] = by_class["  of which clock gates"]
    print(f"generated by scripts/power_split.py from {args.table} and {args.netlist}\n")
    print(f"total {total:.3f} mW, within 0.01 mW of {reference:.3f} mW ({source})")
    print(f"{len(rows)} instances in the table, {len(design.cells)} in the netlist, "
          f"{len(absent)} fill, tap or decap cells absent from the table counted at 0 W")
    print(f"register prefixes: flip-flops {', '.join(FLOPS)}; latches {', '.join(LATCHES)}\n")
    for table in tables:
        print(format_table(*table))
    if args.report:
        print("the sign-off command's own classes, mW: " + ", ".join(
            f"{name} {figures.get(name + '_power_mw', float('nan')):.3f}"
            for name in ("clock", "sequential", "combinational", "macro")))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "name", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
            for title, _, sums, names in tables:
                for name in names:
                    count, *values = sums.get(name, [0, 0.0, 0.0, 0.0])
                    writer.writerow([title.split(",")[0], name.strip(), count] +
                                    [f"{value:.6f}" for value in values + [sum(values)]])


if __name__ == "__main__":
    main()
