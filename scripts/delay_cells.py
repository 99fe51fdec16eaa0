import argparse
import collections
import re
import sys

import netlist

DELAY = re.compile(r"sg13g2_dlygate4sd[123]_1$")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
CLOCK_PASS = re.compile(r"sg13g2_(buf|inv|dlygate4sd[123])_\d+$")
CLOCK_PORTS = ("clk_core", "hclk", "clk_fe")
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK"}
ROWS = [
    "SRAM address inputs",
    "SRAM data inputs",
    "SRAM control inputs",
    "crossing paths",
    "shift-only paths",
    "rest, input ports to registers",
    "rest, registers to output ports",
    "rest, between registers of one clock",
    "rest, asynchronous reset pins",
]


def port_pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def port_clocks(sdc_path, ports):
    """Clock of every port that has an input or output delay in the functional constraints."""
    clocks = {}
    ports_of = {}
    text = netlist.read_text(sdc_path)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        found = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$", line)
        if found:
            clocks[found.group(1)] = found.group(2)
            continue
        found = re.match(r"set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|[^\s{}]+)\]$", line)
        if found:
            ports_of[found.group(1)] = found.group(2).strip("{}").split()
            continue
        if not re.match(r"set_(input|output)_delay\b", line):
            continue
        found = re.match(r"set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+\S+\s+(?:\$(\w+)|\[get_ports\s+(\{[^}]*\}|[^\s{}]+)\])$", line)
        if not found or found.group(2) not in clocks or (found.group(4) and found.group(4) not in ports_of):
            raise netlist.ReportError(f"{sdc_path}:{number}: delay line not understood: {line}")
        names = ports_of[found.group(4)] if found.group(4) else found.group(5).strip("{}").split()
        for name in names:
            pattern = port_pattern(name)
            matched = [port for port in ports if pattern.match(port)]
            if not matched:
                raise netlist.ReportError(f"{sdc_path}:{number}: {name} matches no port")
            for port in matched:
                ports[port] = clocks[found.group(2)]
    return ports


class Tracer:
    def __init__(self, design, sdc):
        self.design = design
        self.port_clock = port_clocks(sdc, {port: None for port in design.inputs | design.outputs})
        self.clock_memo = {}
        self.launch_memo = {}
        self.reach_memo = {}

    def clock_of_net(self, net):
        if net in self.clock_memo:
            return self.clock_memo[net]
        seen = []
        while True:
            if net in CLOCK_PORTS:
                clock = net
                break
            if net not in self.design.driver:
                raise netlist.ReportError(f"clock net {net} has no driver")
            cell, pin = self.design.driver[net]
            if cell is None:
                raise netlist.ReportError(f"clock net {net} comes from port {pin}, not a clock")
            cell_type = self.design.cell_type(cell)
            pins = self.design.cells[cell][1]
            seen.append(net)
            if CLOCK_PASS.match(cell_type):
                net = pins["A"]
            elif cell_type.startswith("sg13g2_slgcp") or cell_type.startswith("sg13g2_lgcp"):
                net = pins["CLK"]
            else:
                raise netlist.ReportError(f"clock net {net} is driven by {cell_type} {cell}")
        for name in seen:
            self.clock_memo[name] = clock
        return clock

    def clock_of(self, cell):
        pins = self.design.cells[cell][1]
        for pin in ("CLK", "GATE_N", "GATE", "A_CLK", "B_CLK"):
            if pin in pins:
                return self.clock_of_net(pins[pin])
        raise netlist.ReportError(f"{cell} has no clock pin")

    def launch(self, net):
        """Clocks that launch data onto a net, each with the kind of its start point."""
        if net in self.launch_memo:
            return self.launch_memo[net]
        if net not in self.design.driver:
            raise netlist.ReportError(f"net {net} has no driver")
        cell, pin = self.design.driver[net]
        if cell is None:
            clock = self.port_clock.get(pin)
            result = frozenset([(clock, "port")]) if clock else frozenset()
        elif self.design.is_sequential(cell):
            result = frozenset([(self.clock_of(cell), "register")])
        elif self.design.cell_type(cell).startswith("sg13g2_tie"):
            result = frozenset()
        else:
            result = frozenset()
            for _, source in self.design.input_nets(cell):
                result |= self.launch(source)
        self.launch_memo[net] = result
        return result

    def reach(self, net):
        """Sequential and port endpoints of a net, through every combinational cell."""
        if net in self.reach_memo:
            return self.reach_memo[net]
        result = set()
        for cell, pin in self.design.loads.get(net, []):
            if cell is None or self.design.is_sequential(cell):
                result.add((cell, pin))
            else:
                for output in self.design.output_nets(cell):
                    result |= self.reach(output)
        result = frozenset(result)
        self.reach_memo[net] = result
        return result

    def near(self, net):
        """First loads past buffers and delay cells."""
        result = []
        for cell, pin in self.design.loads.get(net, []):
            if cell is not None and (DELAY.match(self.design.cell_type(cell)) or BUFFER.match(self.design.cell_type(cell))):
                for output in self.design.output_nets(cell):
                    result.extend(self.near(output))
            else:
                result.append((cell, pin))
        return result


def sram_pin_class(pin):
    port, _, name = pin.partition("_")
    name = re.sub(r"\[\d+\]$", "", name)
    if name == "ADDR":
        return f"{port} address"
    if name == "DIN":
        return f"{port} data"
    if name in ("MEN", "WEN", "REN"):
        return f"{port} control"
    return f"{port} {name}"


def endpoint_row(tracer, cell, pin, launch):
    """Row and detail of one sequential or port endpoint reached from a delay cell."""
    design = tracer.design
    clocks = {clock for clock, _ in launch}
    from_port = any(kind == "port" for _, kind in launch)
    if cell is None:
        if pin.startswith("scan_out"):
            return "shift-only paths", "scan output port"
        clock = tracer.port_clock.get(pin)
        if clock and clocks - {clock}:
            return "crossing paths", f"{', '.join(sorted(clocks - {clock}))} to {clock}"
        return "rest, registers to output ports", re.sub(r"\[\d+\]$", "", pin)
    cell_type = design.cell_type(cell)
    if cell_type.startswith("RM_"):
        kind = sram_pin_class(pin)
        row = {"address": "SRAM address inputs", "data": "SRAM data inputs", "control": "SRAM control inputs"}.get(kind.split()[-1])
        if row is None:
            raise netlist.ReportError(f"delay cell reaches SRAM pin {cell}/{pin}")
        return row, f"{cell.removesuffix('.u_macro')} {kind}"
    if cell_type.startswith("sg13g2_dllr"):
        return "shift-only paths", "lockup latch"
    if pin == "SCD":
        return "shift-only paths", "scan data pin"
    if pin in ("RESET_B", "SET_B"):
        return "rest, asynchronous reset pins", unit_of(cell)
    # a clock gate's enable is timed like a register's data input
    if pin in CLOCK_PINS and not (pin == "GATE" and cell_type.startswith(("sg13g2_slgcp", "sg13g2_lgcp"))):
        raise netlist.ReportError(f"delay cell reaches clock pin {cell}/{pin}")
    clock = tracer.clock_of(cell)
    if clocks - {clock}:
        return "crossing paths", f"{', '.join(sorted(clocks - {clock}))} to {clock}"
    if from_port:
        return "rest, input ports to registers", unit_of(cell)
    return "rest, between registers of one clock", unit_of(cell)


def merged(details):
    """One name for the macros that a cell reaches on one kind of pin, as u_core.u_samplebuf.u_ram0/2/4."""
    by_kind = {}
    for detail in details:
        macro, kind = detail.split(" ", 1)
        by_kind.setdefault(kind, []).append(macro)
    kind = sorted(by_kind)[0]
    macros = sorted(by_kind[kind])
    if len(macros) == 1:
        return f"{macros[0]} {kind}"
    parent = macros[0].rsplit(".", 1)[0]
    suffixes = [macro.rsplit(".", 1)[1].removeprefix("u_ram") for macro in macros]
    return f"{parent}.u_ram{'/'.join(suffixes)} {kind}"


def near_kind(design, cell, pin):
    if cell is None:
        return "port"
    cell_type = design.cell_type(cell)
    if cell_type.startswith("RM_"):
        return "SRAM pin"
    if design.is_sequential(cell):
        return f"{cell_type.removeprefix('sg13g2_')} {pin}"
    return f"{re.sub(r'_[0-9]+$', '', cell_type.removeprefix('sg13g2_'))} gate"


def unit_of(name):
    for prefix, unit in (
        ("u_core.g_lane[", "Kalman lanes"), ("u_core.u_gain.", "gain unit"), ("u_core.u_innov.", "innovation unit"),
        ("u_core.u_remod.", "remodulator"), ("u_core.u_seq.", "slot sequencer"), ("u_core.u_covmem.", "covariance memory"),
        ("u_core.u_tapmem.", "tap memory"), ("u_core.u_decring.", "decision ring"), ("u_core.u_samplebuf.", "sample buffer"),
        ("u_regs.", "register file"), ("u_ahb.", "AHB bridge"), ("u_sample_in.", "sample input"), ("u_fifo.", "sample FIFO"),
        ("u_core_reset.", "core reset"), ("u_fe_reset.", "front-end reset"),
    ):
        if name.startswith(prefix):
            return unit
    return "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdc")
    parser.add_argument("table")
    parser.add_argument("listing")
    args = parser.parse_args()

    library = netlist.Library()
    design = netlist.Netlist(args.netlist, library)
    tracer = Tracer(design, args.sdc)
    sys.setrecursionlimit(100000)

    delays = sorted(name for name, (cell_type, _) in design.cells.items() if DELAY.match(cell_type))
    # spare delay cells that no change has used have their output open, and are counted apart
    spares = [name for name in delays if name.startswith("spare_") and not design.output_nets(name)]
    delays = [name for name in delays if name not in spares]
    if not delays:
        raise netlist.ReportError(f"no delay cells in {args.netlist}")

    counted = collections.Counter()
    area = collections.Counter()
    details = {row: collections.Counter() for row in ROWS}
    details_area = {row: collections.Counter() for row in ROWS}
    shared = collections.Counter()
    listing = []
    for name in delays:
        cell_type = design.cell_type(name)
        launch = tracer.launch(design.cells[name][1]["A"])
        found = {}
        firsts = set()
        for cell, pin in tracer.near(design.output_nets(name)[0]):
            firsts.add(near_kind(design, cell, pin))
            if cell is None or design.is_sequential(cell):
                ends = [(cell, pin)]
            else:
                ends = [end for net in design.output_nets(cell) for end in tracer.reach(net)]
            if not ends:
                raise netlist.ReportError(f"delay cell {name} reaches no endpoint through {cell}")
            for end_cell, end_pin in ends:
                row, detail = endpoint_row(tracer, end_cell, end_pin, launch)
                found.setdefault(row, set()).add(detail)
        if not found:
            raise netlist.ReportError(f"delay cell {name} drives nothing")
        row = next(item for item in ROWS if item in found)
        groups = sorted({item.split(",")[0].replace("SRAM address inputs", "SRAM inputs").replace("SRAM data inputs", "SRAM inputs")
                         .replace("SRAM control inputs", "SRAM inputs") for item in found})
        if len(groups) > 1:
            shared[" and ".join(groups)] += 1
        detail = merged(found[row]) if row.startswith("SRAM") else sorted(found[row])[0]
        cell_area = library.area[cell_type]
        counted[row] += 1
        area[row] += cell_area
        details[row][detail] += 1
        details_area[row][detail] += cell_area
        listing.append((name, cell_type, row, detail, "; ".join(sorted(found[row])),
                        ", ".join(sorted(f"{clock} {kind}" for clock, kind in launch)), ", ".join(sorted(firsts))))

    total = sum(counted.values())
    delay_area = sum(library.area[design.cell_type(name)] for name in delays)
    if total != len(delays) or abs(sum(area.values()) - delay_area) > 1e-6:
        raise netlist.ReportError(f"rows hold {total} cells, the netlist {len(delays)} delay cells")
    for row in ROWS:
        if sum(details[row].values()) != counted[row]:
            raise netlist.ReportError(f"details of {row} do not add up")

    types = collections.Counter(design.cell_type(name) for name in delays)
    with open(args.table, "w") as out:
        out.write(f"The netlist {args.netlist} holds {total} delay cells "
                  f"({', '.join(f'{count} {cell}' for cell, count in sorted(types.items()))}). "
                  "Each is traced forward through buffers and delay cells, and past any other logic to the "
                  "registers, SRAM pins and ports that it reaches. A cell whose endpoints fall into several rows "
                  "is counted once, under the first of them in the table, and under the first macro and pin "
                  f"in name order: {sum(shared.values())} cells reach more than one group. "
                  f"Besides these, {len(spares)} spare delay cells stand unused.\n\n")
        out.write(netlist.list_table("Delay cells by endpoint group", ["Group", "Cells", "Area (um2)"],
                                     [[row, counted[row], f"{area[row]:,.1f}"] for row in ROWS]
                                     + [["Total", total, f"{delay_area:,.1f}"]]))
        for row in ROWS:
            if not details[row]:
                continue
            out.write("\n")
            out.write(netlist.list_table(row[0].upper() + row[1:], ["Where", "Cells", "Area (um2)"],
                                         [[detail, count, f"{details_area[row][detail]:,.1f}"]
                                          for detail, count in sorted(details[row].items())]))
        out.write("\n")
        out.write(netlist.list_table("Cells that reach more than one group", ["Groups", "Cells"],
                                     [[key, count] for key, count in sorted(shared.items())] or [["none", 0]]))
    with open(args.listing, "w") as out:
        out.write("# cell\ttype\trow\tcounted under\tall details of the row\tlaunch\tfirst loads\n")
        for line in listing:
            out.write("\t".join(line) + "\n")
    print(f"delay cells: {total}, " + ", ".join(f"{row} {counted[row]}" for row in ROWS))


if __name__ == "__main__":
    try:
        main()
    except netlist.ReportError as error:
        netlist.fail(error)
