#!/usr/bin/env python3
"""usage: spare_cones.py module CONES LIBERTY LOGIC_V GATES_V
       spare_cones.py patch CONES LIBERTY LAYOUT_DEF OUT CENSUS LABEL=MAPPED_V [LABEL=MAPPED_V..]
       spare_cones.py records CONES LIBERTY SPARE_CONES RECORDS_V

The module's ports are numbered from cones.txt alike in every command, so that the mapped netlists and the
module rebuilt from the records can be read against the same ports.
"""

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Netlist, is_register, read_liberty, smt_function  # noqa: E402

SPARE_FLOP = "sg13g2_sdfrbp_1"
SPARE_TIE = {"1": "sg13g2_tiehi", "0": "sg13g2_tielo"}
SPARE_GATES = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_a22oi_1",
               "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_buf_2"]
GROUPS = ["lane 0", "lane 1", "register file", "sequencer", "other"]
SITES = {"lane 0": "lane0", "lane 1": "lane1", "register file": "config", "sequencer": "decode"}


def fail(message):
    raise SystemExit(f"spare cones: {message}")


class Cones:
    def __init__(self, path, functions):
        self.records = []
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] not in ("cell", "net", "pin", "move", "clock", "tree", "tie", "group") \
                        or len(words) != {"cell": 3, "net": 2, "group": 3}.get(words[0], 4):
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                self.records.append(words)
        self.masters = {words[1]: words[2] for words in self.records if words[0] == "cell"}
        for master in set(self.masters.values()):
            if not any(cell == master for cell, _ in functions):
                fail(f"no Liberty function for {master}")
        self.flops = {name for name, master in self.masters.items() if is_register(master)}
        self.gates = sorted(name for name in self.masters if name not in self.flops)
        self.pins = defaultdict(dict)
        self.ties = {}
        for words in self.records:
            if words[0] == "pin":
                self.pins[words[1]][words[2]] = words[3]
            elif words[0] == "tie" and words[1] in self.masters:
                self.ties[(words[1], words[2])] = words[3]

        # nets of the new gates
        self.driver = {}
        self.readers = defaultdict(list)
        for name in self.gates:
            master = self.masters[name]
            for pin, net in self.pins[name].items():
                if (master, pin) in functions:
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))
        self.inputs = sorted({net for name in self.gates for pin, net in self.pins[name].items()
                              if (self.masters[name], pin) not in functions and net not in self.driver})
        read_outside = set()
        for words in self.records:
            if words[0] == "move" or words[0] == "pin" and words[1] in self.flops and words[2] != "Q":
                read_outside.add(words[3])
        self.outputs = sorted(net for net in self.driver if net in read_outside)
        self.unread = sorted(net for net in self.driver if net not in read_outside and not self.readers[net])
        if self.unread:
            fail(f"new gate outputs that nothing reads: {' '.join(self.unread[:5])}")

        self.port = {net: f"in_{index}" for index, net in enumerate(self.inputs)}
        self.port.update({net: f"out_{index}" for index, net in enumerate(self.outputs)})
        self.local = dict(self.port)
        internal = sorted(net for net in self.driver if net not in self.port)
        self.local.update({net: f"w_{index}" for index, net in enumerate(internal)})
        self.internal = [self.local[net] for net in internal]

    def header(self, out):
        ports = [self.port[net] for net in self.inputs + self.outputs]
        out.write(f"module b0_cones ({', '.join(ports)});\n")
        for net in self.inputs:
            out.write(f"  input {self.port[net]};\n")
        for net in self.outputs:
            out.write(f"  output {self.port[net]};\n")
        for name in self.internal:
            out.write(f"  wire {name};\n")

    def operand(self, name, pin):
        if (name, pin) in self.ties:
            return "1'b1" if self.ties[(name, pin)] == "1" else "1'b0"
        if pin not in self.pins[name]:
            fail(f"pin {pin} of {name} is open")
        return self.local[self.pins[name][pin]]


def verilog_term(term):
    """SMT-LIB term of smt_function as a Verilog expression."""
    tokens = re.findall(r"\(|\)|[^\s()]+", term)
    position = 0

    def expression():
        nonlocal position
        token = tokens[position]
        position += 1
        if token != "(":
            return {"true": "1'b1", "false": "1'b0"}.get(token, token)
        operator = tokens[position]
        position += 1
        operands = []
        while tokens[position] != ")":
            operands.append(expression())
        position += 1
        if operator == "not":
            return f"~{operands[0]}"
        symbol = {"and": " & ", "or": " | ", "xor": " ^ "}[operator]
        return "(" + symbol.join(operands) + ")"

    result = expression()
    if position != len(tokens):
        fail(f"cannot turn {term} into Verilog")
    return result


def write_module(cones_path, liberty_path, logic_path, gates_path):
    functions = read_liberty(liberty_path)
    cones = Cones(cones_path, functions)

    with open(logic_path, "w") as out:
        cones.header(out)
        for name in cones.gates:
            master = cones.masters[name]
            for pin, net in sorted(cones.pins[name].items()):
                if (master, pin) not in functions:
                    continue
                text = functions[(master, pin)].text
                operands = {token: cones.operand(name, token)
                            for token in set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text))}
                out.write(f"  assign {cones.local[net]} = {verilog_term(smt_function(text, operands))};\n")
        out.write("endmodule\n")

    with open(gates_path, "w") as out:
        cones.header(out)
        for index, name in enumerate(cones.gates):
            master = cones.masters[name]
            connections = [f".{pin}({cones.local[net]})" for pin, net in sorted(cones.pins[name].items())]
            connections += [f".{pin}({value})" for (cell, pin), value in
                            ((key, "1'b1" if tie == "1" else "1'b0") for key, tie in sorted(cones.ties.items()))
                            if cell == name]
            out.write(f"  {master} g_{index} ({', '.join(connections)});\n")
        out.write("endmodule\n")

    print(f"spare cones: {len(cones.gates)} new gates, {len(cones.flops)} new registers, "
          f"{len(cones.inputs)} inputs, {len(cones.outputs)} outputs, {len(cones.internal)} inner nets")


def read_layout(path, nets, pins):
    """Old cells on the given nets, the nets on the given pins and the place of every placed cell, from the
    routed DEF."""
    places = {}
    connections = defaultdict(list)
    pin_nets = {}
    section = None
    current = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-" and "(" in words:
                at = words.index("(")
                places[words[1]] = (int(words[at + 1]), int(words[at + 2]))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                if current is not None and words[0] in ("-", "("):
                    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        if match.group(1) == "PIN":
                            continue
                        if current in nets:
                            connections[current].append((match.group(1), match.group(2)))
                        if (match.group(1), match.group(2)) in pins:
                            pin_nets[(match.group(1), match.group(2))] = current
                if words[0] == "+" or ";" in words:
                    current = None
    return places, connections, pin_nets


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(first, second):
    return ((first[0] - second[0]) ** 2 + (first[1] - second[1]) ** 2) ** 0.5


def group_of_name(name):
    match = re.match(r"u_core\.g_lane\\\[(\d)\\\]\.", name)
    if match:
        return f"lane {match.group(1)}"
    if name.startswith("u_regs."):
        return "register file"
    if name.startswith("u_core.u_seq."):
        return "sequencer"
    return None


class Mapped:
    """One mapped netlist, with port aliases resolved and gates named for the layout."""

    def __init__(self, path, cones, functions):
        outputs = defaultdict(set)
        for master, pin in functions:
            if functions[(master, pin)].text not in ("IQ", "IQN"):
                outputs[master].add(pin)
        netlist = Netlist(path, outputs)
        masters = {master for master, _ in netlist.cells.values()}
        foreign = sorted(masters - set(SPARE_GATES))
        if foreign:
            fail(f"{path} holds cells that are no spare gates: {' '.join(foreign)}")
        original = {cones.port[net]: net for net in cones.inputs + cones.outputs}
        for port, direction in netlist.ports.items():
            if port not in original:
                fail(f"{path} has a port {port} that the module did not have")
        for net in cones.outputs:
            port = cones.port[net]
            if port not in netlist.driver:
                fail(f"output {port} ({net}) has no driving cell: a constant or an open output is no spare patch")

        # a buffer from one port to another joins the two nets, and the output takes the other's name
        alias = {}
        kept = []
        for name in sorted(netlist.cells):
            master, pins = netlist.cells[name]
            if master.startswith("sg13g2_buf_") and pins["X"] in original and pins["A"] in original:
                alias[pins["X"]] = pins["A"]
            else:
                kept.append(name)

        def resolve(net):
            while net in alias:
                net = alias[net]
            return net

        self.alias = {original[port]: original[resolve(port)] for port in alias}
        self.cells = []
        names = {}
        inner = {}
        for index, name in enumerate(kept):
            master, pins = netlist.cells[name]
            names[name] = f"eco_b0_spare_{index}"
            connections = {}
            for pin, net in sorted(pins.items()):
                if net.startswith("const:"):
                    fail(f"{name} in {path} reads a constant, which would need a tie cell")
                net = resolve(net)
                if net in original:
                    connections[pin] = original[net]
                else:
                    if net not in inner:
                        inner[net] = f"eco_b0_spare_net_{len(inner)}"
                    connections[pin] = inner[net]
            self.cells.append((names[name], master, connections))
        self.inner = sorted(inner.values(), key=lambda net: int(net.rsplit("_", 1)[1]))
        self.outputs = outputs

        # fan-in and fan-out among the kept cells
        self.driver = {}
        self.readers = defaultdict(list)
        for name, master, connections in self.cells:
            for pin, net in connections.items():
                if pin in outputs[master]:
                    self.driver[net] = name
                else:
                    self.readers[net].append(name)
        self.inputs_of = {name: [net for pin, net in connections.items() if pin not in outputs[master]]
                          for name, master, connections in self.cells}
        self.output_of = {name: [net for pin, net in connections.items() if pin in outputs[master]]
                          for name, master, connections in self.cells}


def census(cones, mapped, places, connections, left):
    """Group of every mapped gate, by the registers behind and ahead of it in the new logic."""
    def is_output_pin(pin):
        return pin in ("X", "Y", "Q", "Q_N")

    def source_group(net):
        group = group_of_name(net)
        if group:
            return group
        for inst, pin in connections.get(net, []):
            if is_output_pin(pin):
                return group_of_name(inst)
        return None

    # moved loads with the group of the net that they leave
    moves = [(words[1], words[2], mapped.alias.get(words[3], words[3])) for words in cones.records if words[0] == "move"]
    sinks = defaultdict(set)
    for inst, pin, net in moves:
        sinks[net].add(group_of_name(inst) or source_group(left.get((inst, pin), "")) or "other")
    for flop in cones.flops:
        for pin, net in cones.pins[flop].items():
            if pin != "Q":
                sinks[mapped.alias.get(net, net)].add(group_of_name(flop) or "other")

    behind = {}

    def fan_in(name):
        if name not in behind:
            found = set()
            for net in mapped.inputs_of[name]:
                if net in mapped.driver:
                    found |= fan_in(mapped.driver[net])
                else:
                    group = source_group(net)
                    if group:
                        found.add(group)
            behind[name] = found
        return behind[name]

    ahead = {}

    def fan_out(name):
        if name not in ahead:
            found = set()
            for net in mapped.output_of[name]:
                found |= sinks.get(net, set())
                for reader in mapped.readers.get(net, []):
                    found |= fan_out(reader)
            ahead[name] = found
        return ahead[name]

    groups = {}
    for name, _, _ in mapped.cells:
        lanes = {group for group in fan_in(name) if group.startswith("lane")}
        ahead_groups = fan_out(name)
        if not lanes:
            lanes = {group for group in ahead_groups if group.startswith("lane")}
            lanes = lanes if len(lanes) == 1 else set()
        if len(lanes) == 1:
            groups[name] = lanes.pop()
        elif lanes:
            groups[name] = "other"
        elif ahead_groups and ahead_groups <= {"sequencer"}:
            groups[name] = "sequencer"
        elif ahead_groups and ahead_groups <= {"register file"}:
            groups[name] = "register file"

    # shared decode goes to the group whose centre lies nearest the centre of the loads that it serves,
    # which are the first grouped gates and the old cells ahead of it
    centres = {}
    for group in ("lane 0", "lane 1", "sequencer", "register file"):
        points = [place for inst, place in places.items() if group_of_name(inst) == group]
        if not points:
            fail(f"no placed cell of the {group} in the layout")
        centres[group] = mean(points)

    def place_of(name):
        points = [places[inst] for net in mapped.inputs_of[name] if net not in mapped.driver
                  for inst, pin in connections.get(net, []) if is_output_pin(pin) and inst in places]
        points += [places[inst] for inst, pin, net in moves if net in mapped.output_of[name] and inst in places]
        return mean(points) if points else centres.get(groups[name])

    def load_points(name):
        points = []
        for net in mapped.output_of[name]:
            points += [places[inst] for inst, pin, moved_net in moves if moved_net == net and inst in places]
            for reader in mapped.readers.get(net, []):
                if reader in groups:
                    point = place_of(reader)
                    if point:
                        points.append(point)
                else:
                    points += load_points(reader)
        return points

    decode = {}
    for name in [name for name, _, _ in mapped.cells if name not in groups]:
        points = load_points(name)
        if not points:
            decode[name] = None
            continue
        centre = mean(points)
        decode[name] = min(("lane 0", "lane 1", "sequencer"), key=lambda group: distance(centre, centres[group]))
    for name, nearest in decode.items():
        groups[name] = nearest or "other"

    moved = defaultdict(int)
    for inst, pin, net in moves:
        if net in mapped.driver:
            moved[groups[mapped.driver[net]]] += 1
        else:
            moved[source_group(net) or "other"] += 1
    return groups, decode, moved, centres


def write_patch(argv):
    cones_path, liberty_path, def_path, out_path, census_path = argv[:5]
    runs = []
    for word in argv[5:]:
        if "=" not in word:
            fail(f"'{word}' is not LABEL=MAPPED_V")
        label, path = word.split("=", 1)
        runs.append((label, path))
    if not runs:
        fail("no mapped netlist")
    functions = read_liberty(liberty_path)
    cones = Cones(cones_path, functions)
    mapped = [(label, Mapped(path, cones, functions)) for label, path in runs]

    # records of the first mapping
    chosen = mapped[0][1]
    alias = chosen.alias
    records = []
    for name in sorted(cones.flops):
        records.append(("cell", name, SPARE_FLOP))
    for name, master, _ in chosen.cells:
        records.append(("cell", name, master))
    for name in sorted(cones.flops):
        records.append(("net", cones.pins[name]["Q"]))
    for net in cones.outputs:
        if net not in alias:
            records.append(("net", net))
    for net in chosen.inner:
        records.append(("net", net))
    for name in sorted(cones.flops):
        for pin, net in sorted(cones.pins[name].items()):
            if pin not in ("D", "Q"):
                fail(f"register {name} has a pin {pin} that the spare flip-flop does not take")
            records.append(("pin", name, pin, alias.get(net, net)))
    for name, _, connections in chosen.cells:
        for pin, net in connections.items():
            records.append(("pin", name, pin, net))
    for words in cones.records:
        if words[0] == "move":
            records.append(("move", words[1], words[2], alias.get(words[3], words[3])))
    for words in cones.records:
        if words[0] in ("clock", "tree", "tie"):
            if words[1] not in cones.flops:
                fail(f"'{' '.join(words)}' is not on a new register")
            if words[2] not in ("CLK", "RESET_B"):
                fail(f"register {words[1]} has a pin {words[2]} that the spare flip-flop does not take")
            records.append(tuple(words))
    # census
    wanted = set(cones.inputs) | set(cones.outputs) | {words[3] for words in cones.records if words[0] == "move"}
    for _, run in mapped:
        wanted |= set(run.inner)
    moved_pins = {(words[1], words[2]) for words in cones.records if words[0] == "move"}
    places, connections, left = read_layout(def_path, wanted, moved_pins)

    # each gate's group names the floor site whose spares it takes first
    groups = census(cones, chosen, places, connections, left)[0]
    for name, group in sorted(groups.items()):
        if group in SITES:
            records.append(("group", name, SITES[group]))

    with open(out_path, "w") as out:
        for record in records:
            out.write(" ".join(record) + "\n")
    lines = []
    flops = defaultdict(int)
    ties = defaultdict(lambda: defaultdict(int))
    for name in cones.flops:
        flops[group_of_name(name) or "other"] += 1
    for words in cones.records:
        if words[0] == "tie":
            ties[group_of_name(words[1]) or "other"][words[3]] += 1
    types = SPARE_GATES + [SPARE_FLOP, SPARE_TIE["1"], SPARE_TIE["0"]]
    totals = {}
    for label, run in mapped:
        groups, decode, moved, centres = census(cones, run, places, connections, left)
        table = defaultdict(lambda: defaultdict(int))
        for name, master, _ in run.cells:
            table[groups[name]][master] += 1
        for group in GROUPS:
            table[group][SPARE_FLOP] += flops[group]
            for value, count in ties[group].items():
                table[group][SPARE_TIE[value]] += count
        used = [cell for cell in types if any(table[group][cell] for group in GROUPS)]
        lines.append(f"spare census, AOI gate {label}")
        lines.append("")
        width = max(len(cell) for cell in used + ["old loads moved"])
        lines.append(f"{'cell':<{width}}" + "".join(f"{group:>15}" for group in GROUPS) + f"{'total':>8}")
        for cell in used:
            row = [table[group][cell] for group in GROUPS]
            lines.append(f"{cell:<{width}}" + "".join(f"{count:>15}" for count in row) + f"{sum(row):>8}")
        row = [sum(table[group][cell] for cell in used) for group in GROUPS]
        lines.append(f"{'cells':<{width}}" + "".join(f"{count:>15}" for count in row) + f"{sum(row):>8}")
        row = [sum(table[group][cell] for cell in SPARE_GATES) for group in GROUPS]
        lines.append(f"{'gates':<{width}}" + "".join(f"{count:>15}" for count in row) + f"{sum(row):>8}")
        row = [moved[group] for group in GROUPS]
        lines.append(f"{'old loads moved':<{width}}" + "".join(f"{count:>15}" for count in row) + f"{sum(row):>8}")
        totals[label] = sum(table[group][cell] for group in GROUPS for cell in SPARE_GATES)
        lines.append("")
        placed = defaultdict(lambda: defaultdict(int))
        for name, master, _ in run.cells:
            if name in decode:
                placed[decode[name] or "other"][master] += 1
        for nearest, kinds in sorted(placed.items()):
            lines.append(f"shared decode counted with the {nearest}, which lies nearest its loads: "
                         + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))
        others = [name for name in groups if groups[name] == "other"]
        if others:
            lines.append(f"other: {' '.join(others)}")
        if alias:
            for net, other in sorted(alias.items()):
                lines.append(f"port joined: {net} is {other}")
        lines.append("")
    first = mapped[0][0]
    for label, total in totals.items():
        change = total - totals[first]
        lines.append(f"gates with {label}: {total}, {abs(change)} {'more' if change > 0 else 'fewer'} than with {first} "
                     f"({change / totals[first]:+.1%})" if label != first else f"gates with {label}: {total}")
    lines.append(f"centres (dbu): " + ", ".join(f"{group} ({x:.0f} {y:.0f})" for group, (x, y) in centres.items()))
    lines.append(f"new cones: {len(cones.gates)} gates of {len(set(cones.masters[name] for name in cones.gates))} "
                 f"types and {len(cones.flops)} registers")
    with open(census_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def write_records(cones_path, liberty_path, spare_path, out_path):
    functions = read_liberty(liberty_path)
    cones = Cones(cones_path, functions)
    spare = Cones(spare_path, functions)
    for name in spare.gates:
        if not name.startswith("eco_b0_spare_") or spare.masters[name] not in SPARE_GATES:
            fail(f"{spare_path}: {name} ({spare.masters[name]}) is no spare gate")
    for name in spare.flops:
        if spare.masters[name] != SPARE_FLOP or name not in cones.flops:
            fail(f"{spare_path}: register {name} ({spare.masters[name]}) is not a new register on a spare flip-flop")
    if spare.flops != cones.flops:
        fail(f"{spare_path} has not the registers of {cones_path}")
    for kind in ("clock", "tree", "tie"):
        if sorted(words for words in cones.records if words[0] == kind) != \
                sorted(words for words in spare.records if words[0] == kind):
            fail(f"{spare_path} has not the {kind} records of {cones_path}")

    def readers(records, flops):
        found = {}
        for words in records:
            if words[0] == "move" or words[0] == "pin" and words[1] in flops and words[2] != "Q":
                if (words[1], words[2]) in found:
                    fail(f"{words[1]}/{words[2]} is connected twice")
                found[(words[1], words[2])] = words[3]
        return found

    declared = {words[1] for words in spare.records if words[0] == "net"}
    flop_outputs = {spare.pins[name].get("Q") for name in spare.flops}
    for net in declared - flop_outputs:
        if net not in spare.driver:
            fail(f"{spare_path}: new net {net} has no spare gate driving it")
    for words in spare.records:
        if words[0] in ("pin", "move") and words[3] not in declared and words[3] not in cones.inputs:
            fail(f"{spare_path}: '{' '.join(words)}' uses a net that is neither new nor read by the old patch")

    before = readers(cones.records, cones.flops)
    after = readers(spare.records, spare.flops)
    if set(before) != set(after):
        fail(f"{spare_path} moves or connects other pins than {cones_path}: "
             f"{' '.join('/'.join(key) for key in sorted(set(before) ^ set(after))[:5])}")
    given = {}
    for key, net in before.items():
        if given.setdefault(net, after[key]) != after[key]:
            fail(f"the readers of {net} are given two nets, {given[net]} and {after[key]}")

    local = {net: cones.port[net] for net in cones.inputs}
    inner = sorted({net for name in spare.gates for net in spare.pins[name].values() if net not in local})
    local.update({net: f"n_{index}" for index, net in enumerate(inner)})
    with open(out_path, "w") as out:
        ports = [cones.port[net] for net in cones.inputs + cones.outputs]
        out.write(f"module b0_cones ({', '.join(ports)});\n")
        for net in cones.inputs:
            out.write(f"  input {cones.port[net]};\n")
        for net in cones.outputs:
            out.write(f"  output {cones.port[net]};\n")
        for net in inner:
            out.write(f"  wire {local[net]};\n")
        for name in spare.gates:
            connections = [f".{pin}({local[net]})" for pin, net in sorted(spare.pins[name].items())]
            out.write(f"  {spare.masters[name]} {name} ({', '.join(connections)});\n")
        for index, net in enumerate(cones.outputs):
            if net not in given:
                fail(f"no reader of {net} is left")
            if given[net] not in local:
                fail(f"the readers of {net} are given {given[net]}, which neither a spare gate nor a port carries")
            out.write(f"  sg13g2_buf_1 port_{index} (.A({local[given[net]]}), .X({cones.port[net]}));\n")
        out.write("endmodule\n")
    print(f"spare cones: {len(spare.gates)} spare gates and {len(spare.flops)} spare flip-flops read back, "
          f"{len(after)} reading pins")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "module" and len(sys.argv) == 6:
        write_module(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "records":
        write_records(*sys.argv[2:])
    elif len(sys.argv) > 7 and sys.argv[1] == "patch":
        write_patch(sys.argv[2:])
    else:
        fail(__doc__.split("\n\n")[0])


if __name__ == "__main__":
    main()
