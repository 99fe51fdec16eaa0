import argparse
import collections
import os
import re

import netlist
from power_split import CLOCK_GATES, CLOCK_PORTS, unit

TAG = re.compile(r"^(.*)\$_([A-Z][A-Z0-9_]*)_$")
WRAPPER = re.compile(r"\.u_\w*cg\.u_cell$")
INFERRED = re.compile(r"^clockgate\$_\d+$")
BEHIND = re.compile(r"^behind the clock gate (\S+)$")
KINDS = ("free", "wrapper", "inferred")


def clock_pin(design, cell):
    pins = design.cells[cell][1]
    for pin in ("CLK", "GATE", "GATE_N"):
        if pin in pins:
            return pins[pin]
    netlist.fail(f"{cell} ({design.cell_type(cell)}) has no connected clock pin")


def trace(design, cell):
    # clock port and the gates between it and the cell, nearest first
    chain = []
    while True:
        net = clock_pin(design, cell)
        driver, pin = design.driver.get(net, (None, None))
        if driver is None:
            if pin not in CLOCK_PORTS:
                netlist.fail(f"the clock of {cell} (net {net}) comes from no clock port and no clock gate")
            return pin, chain
        if design.cell_type(driver) not in CLOCK_GATES or pin != "GCLK":
            netlist.fail(f"the clock of {cell} is driven by {driver}.{pin} ({design.cell_type(driver)}), "
                         "which is no clock port or clock gate")
        if WRAPPER.search(driver):
            chain.append(("wrapper", driver))
        elif INFERRED.match(driver):
            chain.append(("inferred", driver))
        else:
            netlist.fail(f"clock gate {driver} is named neither *.u_*cg.u_cell nor clockgate$_N")
        if len(chain) > 8:
            netlist.fail(f"the clock of {cell} passes more than 8 clock gates")
        cell = driver


def read_record(path):
    # kept registers only
    record = {}
    for number, line in enumerate(netlist.read_text(path).splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        found = len(fields) == 6 and BEHIND.match(fields[5])
        if len(fields) != 6 or fields[1] not in ("kept", "removed") or fields[5] not in ("-", "unused") and not found:
            netlist.fail(f"{path}:{number}: cannot parse {line[:120]!r}")
        if fields[1] == "removed":
            continue
        if fields[2] in record:
            netlist.fail(f"{path}:{number}: instance {fields[2]} twice")
        record[fields[2]] = (fields[0], found.group(1) if found else None)
    return record


def words(names):
    # u_regs.ar_shift[0] .. [11] -> u_regs.ar_shift[11:0]
    bits = collections.defaultdict(set)
    for name in names:
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        if found:
            bits[found.group(1)].add(int(found.group(2)))
        else:
            bits[name].add(None)
    result = []
    for base, indices in sorted(bits.items()):
        if indices == {None}:
            result.append(base)
            continue
        spans = []
        for index in sorted(index for index in indices if index is not None):
            if spans and index == spans[-1][0] + 1:
                spans[-1][0] = index
            else:
                spans.append([index, index])
        text = ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in reversed(spans))
        result.append(f"{base}[{text}]" + (" and the scalar" if None in indices else ""))
    return result


def census(design, library):
    registers = {}
    for name, (cell_type, _) in design.cells.items():
        found = TAG.match(name)
        is_register = cell_type in library.sequential and cell_type not in CLOCK_GATES and not cell_type.startswith("RM_")
        if bool(found) != is_register:
            netlist.fail(f"{name} is a {cell_type}, " + ("not a register cell" if found else "a register without $_KIND_"))
        if found:
            port, chain = trace(design, name)
            kind, gate = chain[0] if chain else ("free", None)
            registers[name] = {"kind": found.group(2), "enabled": found.group(2).startswith("DFFE"),
                               "unit": unit(name), "port": port, "gate_kind": kind, "gate": gate}
    return registers


def main():
    parser = argparse.ArgumentParser(description="enabled registers of a synthesis netlist by unit and clock")
    parser.add_argument("netlist", help="synthesis netlist (synth.v)")
    parser.add_argument("--record", help="synthesis register record (synth_registers.txt)")
    args = parser.parse_args()
    for path in (args.netlist, args.record):
        if path and not os.path.isfile(path):
            netlist.fail(f"missing input {path}")
    try:
        library = netlist.Library()
        design = netlist.Netlist(args.netlist, library)
    except netlist.ReportError as error:
        netlist.fail(str(error))
    registers = census(design, library)
    enabled = {name: entry for name, entry in registers.items() if entry["enabled"]}
    table = collections.defaultdict(collections.Counter)
    for entry in enabled.values():
        table[(entry["unit"], entry["port"])][entry["gate_kind"]] += 1
        table[("total", "")][entry["gate_kind"]] += 1
    kinds = [kind for kind in KINDS if kind != "inferred" or table[("total", "")]["inferred"]]

    print(f"generated by scripts/enable_census.py from {args.netlist}" + (f" and {args.record}\n" if args.record else "\n"))
    print(f"{len(registers)} registers, {len(enabled)} of them enabled (KIND starting with DFFE)")
    print("register kinds: " + ", ".join(f"{kind} {count}" for kind, count in
                                         sorted(collections.Counter(e["kind"] for e in registers.values()).items())))
    print("\nEnabled registers by unit and clock (free: on the free clock; wrapper, inferred: behind such a gate)")
    print(f"{'unit':<20} {'clock':<9} {'enabled':>7} " + " ".join(f"{kind:>8}" for kind in kinds))
    for key in sorted(key for key in table if key[0] != "total") + [("total", "")]:
        counts = table[key]
        print(f"{key[0]:<20} {key[1]:<9} {sum(counts.values()):>7} " + " ".join(f"{counts[kind]:>8}" for kind in kinds))
    if not args.record:
        return

    record = read_record(args.record)
    if set(record) != set(registers):
        odd = sorted(set(record) ^ set(registers))
        netlist.fail(f"{len(odd)} registers are in only one of {args.record} and {args.netlist}, first {odd[0]}")
    for name, entry in registers.items():
        if record[name][1] != entry["gate"]:
            netlist.fail(f"{args.record} puts {name} behind {record[name][1]}, the netlist behind {entry['gate']}")
    banks = collections.defaultdict(list)
    for name, entry in registers.items():
        if entry["gate_kind"] == "inferred":
            banks[entry["gate"]].append(name)
    gate_cells = [name for name in design.cells if INFERRED.match(name)]
    print(f"\nInferred clock gates: {len(gate_cells)} in the netlist, {len(banks)} with registers behind them, "
          f"{sum(map(len, banks.values()))} bits, {sum(registers[n]['enabled'] for b in banks.values() for n in b)} "
          "of them enabled registers")
    by_unit = collections.defaultdict(list)
    for gate, names in banks.items():
        units = sorted({registers[name]["unit"] for name in names})
        by_unit[units[0] if len(units) == 1 else "mixed " + "+".join(units)].append(len(names))
    print(f"{'unit':<20} {'gates':>5} {'bits':>5}  bank widths (bits x gates)")
    for name, widths in sorted(by_unit.items()):
        histogram = "  ".join(f"{width}x{count}" for width, count in sorted(collections.Counter(widths).items()))
        print(f"{name:<20} {len(widths):>5} {sum(widths):>5}  {histogram}")

    left = collections.defaultdict(list)
    for name, entry in enabled.items():
        if entry["gate_kind"] == "free":
            left[entry["unit"]].append(record[name][0])
    print(f"\nEnabled registers on free clocks with no inferred gate: {sum(map(len, left.values()))}")
    for name, sources in sorted(left.items()):
        grouped = words(sources)
        print(f"{name}: {len(sources)} bits in {len(grouped)} word{'s' if len(grouped) != 1 else ''}")
        for word in grouped:
            print(f"    {word}")

    wrapped = {}
    for gate in gate_cells:
        chain = trace(design, gate)[1]
        if chain and chain[0][0] == "wrapper":
            wrapped[gate] = chain[0][1]
    print(f"\ncheck, no inferred gate's clock is a wrapper gate's output: {'FAIL' if wrapped else 'pass'} "
          f"({len(gate_cells)} inferred gates)")
    for gate, wrapper in sorted(wrapped.items()):
        print(f"    {gate} is clocked by {wrapper}")
    if wrapped:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
