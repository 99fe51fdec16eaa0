"""Cells and connections that take a routed layout from one synthesis netlist to another.

usage: eco_cones.py OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST LIBERTY OUT LEF...

Two syntheses of nearly the same RTL differ in structure far beyond the
change, and their gate and net names differ, so nets are compared by
function: every net gets the values that it takes under the same random
patterns on the registers, latches, clock gates, macros and input ports,
which keep their names in all three netlists. Equal signatures are taken as
equal logic, and the equivalence check of the result proves it.
"""

import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 65536
ONES = (1 << PATTERNS) - 1
QUARTER = (1 << PATTERNS // 4) - 1
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate\w*)_\d+$", master) is not None


def is_inverter(master):
    return re.match(r"sg13g2_inv_\d+$", master) is not None


def is_register(master):
    return re.match(r"sg13g2_s?df\w+_\d+$", master) is not None


def is_clock_gate(master):
    return re.match(r"sg13g2_s?lgcp_\d+$", master) is not None


def is_state(master):
    """Cells whose outputs are cut points: registers, latches, clock gates and macros."""
    return (is_register(master) or is_clock_gate(master) or master.startswith("RM_")
            or re.match(r"sg13g2_dl[lh]\w*_\d+$", master) is not None)


def read_lef(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def compile_function(text):
    """Liberty function to a function of a dict of signatures."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = exclusive()
        while peek() in ("|", "+"):
            take()
            left = (lambda a, b: lambda v: a(v) | b(v))(left, exclusive())
        return left

    def exclusive():
        left = both()
        while peek() == "^":
            take()
            left = (lambda a, b: lambda v: a(v) ^ b(v))(left, both())
        return left

    def both():
        left = unary()
        while peek() in ("&", "*") or (peek() and peek() not in ("|", "+", "^", ")", "'")):
            if peek() in ("&", "*"):
                take()
            left = (lambda a, b: lambda v: a(v) & b(v))(left, unary())
        return left

    def unary():
        if peek() == "!":
            take()
            inner = unary()
            return lambda v: inner(v) ^ ONES
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise SystemExit(f"cones: cannot read the function {text}")
        elif token == "0":
            value = lambda v: 0
        elif token == "1":
            value = lambda v: ONES
        elif re.match(r"[A-Za-z_]", token):
            value = (lambda name: lambda v: v[name])(token)
        else:
            raise SystemExit(f"cones: cannot read the function {text}")
        while peek() == "'":
            take()
            value = (lambda inner: lambda v: inner(v) ^ ONES)(value)
        return value

    result = either()
    if position != len(tokens):
        raise SystemExit(f"cones: cannot read the function {text}")
    return result


def read_liberty(path):
    functions = {}
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[(cell, pin)] = compile_function(match.group(1))
                functions[(cell, pin)].text = match.group(1)
    return functions


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.outputs = outputs
        self.parse(open(path).read())

    def parse(self, text):
        tokens = []
        for match in TOKEN.finditer(re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)):
            escaped, word, constant, number, mark = match.groups()
            if escaped is not None:
                tokens.append(("name", escaped))
            elif word is not None:
                tokens.append(("word", word))
            elif constant is not None:
                tokens.append(("const", constant))
            elif number is not None:
                tokens.append(("number", number))
            else:
                tokens.append(("mark", mark))
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def peek(offset=0):
            return tokens[position + offset] if position + offset < len(tokens) else ("end", "")

        def signal():
            kind, value = take()
            if kind == "const":
                bits = value.split("'")[1][1:]
                if bits not in ("0", "1"):
                    raise SystemExit(f"cones: constant {value} is not one bit")
                return "const:" + bits
            if kind not in ("name", "word"):
                raise SystemExit(f"cones: unexpected {value} in a connection")
            if kind == "word" and peek() == ("mark", "["):
                take()
                index = take()[1]
                take()
                return f"{value}[{index}]"
            return value

        while position < len(tokens):
            kind, value = take()
            if kind == "word" and value in ("input", "output", "inout", "wire"):
                width = None
                if peek() == ("mark", "["):
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    width = (high, low)
                names = []
                while peek() != ("mark", ";"):
                    item = take()
                    if item[0] in ("name", "word"):
                        names.append(item[1])
                take()
                if value != "wire":
                    for name in names:
                        if width:
                            for bit in range(min(width), max(width) + 1):
                                self.ports[f"{name}[{bit}]"] = value
                        else:
                            self.ports[name] = value
            elif kind == "word" and value == "assign":
                raise SystemExit("cones: assign statements are not read")
            elif kind == "word" and value == "module":
                while peek() != ("mark", ";"):
                    take()
                take()
            elif kind == "word" and value == "endmodule":
                pass
            elif kind in ("word", "name") and peek()[0] in ("word", "name") and peek(1) == ("mark", "("):
                master = value
                name = take()[1]
                take()
                pins = {}
                while peek() != ("mark", ")"):
                    if take() != ("mark", "."):
                        raise SystemExit(f"cones: cell {name} has a connection by order")
                    pin = take()[1]
                    take()
                    if peek() == ("mark", "{"):
                        take()
                        bits = [signal()]
                        while take() == ("mark", ","):
                            bits.append(signal())
                        for index, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = net
                    elif peek() != ("mark", ")"):
                        pins[pin] = signal()
                    take()
                    if peek() == ("mark", ","):
                        take()
                take()
                if take() != ("mark", ";"):
                    raise SystemExit(f"cones: cell {name} does not end")
                self.cells[name] = (master, pins)
            else:
                raise SystemExit(f"cones: cannot read near {value!r}")

        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in self.outputs[master]:
                    if net in self.driver:
                        raise SystemExit(f"cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def rename(self, names):
        self.cells = {names.get(name, name): cell for name, cell in self.cells.items()}
        self.driver = {net: (names.get(name, name), pin) for net, (name, pin) in self.driver.items()}
        self.loads = defaultdict(list, {net: [(names.get(name, name), pin) for name, pin in loads]
                                        for net, loads in self.loads.items()})

    def gated_registers(self):
        """The registers behind each clock gate that synthesis inferred, by the gate's name."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if is_clock_gate(master) and name.startswith("clockgate"):
                found[name] = frozenset(load for load, pin in self.loads[pins["GCLK"]] if pin == "CLK")
        return found

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs[master]}


drawn = {}


def random_signature(*names):
    """Values of a cut point: one quarter of the patterns uniform, one mostly low, one mostly high, and one
    leaning low or high by the name.

    Conditions such as a wide compare or an enable with an address seldom hold under uniform patterns, and
    a difference behind them shows only in the biased quarters."""
    key = "/".join(names)
    if key not in drawn:
        stream = hashlib.shake_256(key.encode()).digest(PATTERNS // 2)
        size = PATTERNS // 8
        words = [int.from_bytes(stream[size * index:size * (index + 1)], "little") for index in range(4)]
        low = words[0] & words[1] & words[2]
        high = words[0] | words[1] | words[2]
        lean = high | words[3] if stream[0] & 1 else low & words[3]
        step = PATTERNS // 4
        drawn[key] = (words[3] & QUARTER) | (low & QUARTER << step) | (high & QUARTER << 2 * step) \
            | (lean & QUARTER << 3 * step)
    return drawn[key]


def signatures(netlist, functions):
    known = {}
    for net in list(netlist.driver) + list(netlist.ports) + list(netlist.loads):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in known:
                stack.pop()
                continue
            if top.startswith("const:"):
                known[top] = ONES if top.endswith("1") else 0
                continue
            if top not in netlist.driver:
                if netlist.ports.get(top) != "input":
                    raise SystemExit(f"cones: net {top} has no driver")
                known[top] = random_signature("port", top)
                continue
            name, pin = netlist.driver[top]
            master = netlist.cells[name][0]
            if is_state(master):
                # Q_N is the complement of Q, so that either output of a register matches
                if pin == "Q_N":
                    known[top] = random_signature("state", name, "Q") ^ ONES
                else:
                    known[top] = random_signature("state", name, pin)
                continue
            inputs = netlist.inputs(name)
            waiting = [source for source in inputs.values() if source not in known]
            if waiting:
                if len(stack) > len(netlist.cells) + 10:
                    raise SystemExit(f"cones: the fan-in of {top} is a loop")
                stack.extend(waiting)
                continue
            function = functions.get((master, pin))
            if function is None:
                raise SystemExit(f"cones: no function for {master}/{pin}")
            known[top] = function({input_pin: known[source] for input_pin, source in inputs.items()})
            stack.pop()
    return known


def layout_name(name):
    """Name in the layout database, where a bracket inside a hierarchical name is escaped."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def clock_source(netlist, net):
    """The clock gate or port behind a clock pin, through buffers."""
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        master = netlist.cells[name][0]
        if not is_buffer(master):
            return name, pin
        net = netlist.inputs(name)["A"]
    return "port", net


def smt_function(text, operands):
    """Liberty function as an SMT-LIB term over the given operand terms."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = exclusive()
        while peek() in ("|", "+"):
            take()
            left = f"(or {left} {exclusive()})"
        return left

    def exclusive():
        left = both()
        while peek() == "^":
            take()
            left = f"(xor {left} {both()})"
        return left

    def both():
        left = unary()
        while peek() in ("&", "*") or (peek() and peek() not in ("|", "+", "^", ")", "'")):
            if peek() in ("&", "*"):
                take()
            left = f"(and {left} {unary()})"
        return left

    def unary():
        if peek() == "!":
            take()
            return f"(not {unary()})"
        token = take()
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = "false" if token == "0" else "true"
        else:
            value = operands[token]
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    return either()


class Prover:
    """Exact checks of net equalities with z3, cut points taken as free inputs."""

    def __init__(self, functions):
        self.functions = functions
        self.lines = ["(set-option :produce-models false)"]
        self.terms = {}
        self.inputs = set()
        self.checks = []
        self.decided = {}

    def term(self, netlist, tag, net, overrides=None):
        """Term of a net; overrides give the terms that some input pins read in place of their nets, and
        need a tag of their own."""
        overrides = overrides or {}
        stack = [net]
        while stack:
            top = stack[-1]
            if (tag, top) in self.terms:
                stack.pop()
                continue
            driver = netlist.driver.get(top)
            if top.startswith("const:"):
                value = "true" if top.endswith("1") else "false"
            elif driver is None or is_state(netlist.cells[driver[0]][0]):
                if driver is None:
                    key = "port/" + top
                elif driver[1] == "Q_N":
                    key = "state/" + driver[0] + "/Q"
                else:
                    key = "state/" + driver[0] + "/" + driver[1]
                name = "c" + hashlib.sha1(key.encode()).hexdigest()[:16]
                if name not in self.inputs:
                    self.inputs.add(name)
                    self.lines.append(f"(declare-const {name} Bool)")
                value = f"(not {name})" if driver is not None and driver[1] == "Q_N" else name
            else:
                master = netlist.cells[driver[0]][0]
                inputs = netlist.inputs(driver[0])
                waiting = [source for pin, source in inputs.items()
                           if (driver[0], pin) not in overrides and (tag, source) not in self.terms]
                if waiting:
                    stack.extend(waiting)
                    continue
                operands = {pin: overrides.get((driver[0], pin)) or self.terms[(tag, source)]
                            for pin, source in inputs.items()}
                name = f"{tag}{len(self.terms)}"
                self.lines.append(f"(define-fun {name} () Bool "
                                  f"{smt_function(self.functions[(master, driver[1])].text, operands)})")
                value = name
            self.terms[(tag, top)] = value
            stack.pop()
        return self.terms[(tag, net)]

    def equal(self, key, left, right):
        self.checks.append((key, left, right))

    def run(self):
        """Keys of the checks that fail; a check that is not decided fails too."""
        asked = []
        for _, left, right in self.checks:
            if (left, right) not in self.decided and (left, right) not in asked:
                asked.append((left, right))
        if asked:
            lines = list(self.lines)
            for left, right in asked:
                lines += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
            result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(lines) + "\n",
                                    capture_output=True, text=True)
            answers = result.stdout.split()
            if len(answers) != len(asked) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
                raise SystemExit(f"cones: the prover gave no answer for every check: {result.stdout[-300:]} {result.stderr[-300:]}")
            for pair, answer in zip(asked, answers):
                self.decided[pair] = answer == "unsat"
        failed = [key for key, left, right in self.checks if not self.decided[(left, right)]]
        self.checks = []
        return failed


def main():
    old_path, new_path, layout_path, liberty_path, out_path = sys.argv[1:6]
    outputs = read_lef(sys.argv[6:])
    functions = read_liberty(liberty_path)
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)
    layout = Netlist(layout_path, outputs)
    # the syntheses number the clock gates that they infer each in their own order, so the new netlist's gates
    # take the names of the old gates with the same registers; a gate of other registers stops the ECO
    old_gates = {registers: name for name, registers in old.gated_registers().items()}
    names = {}
    for name, registers in new.gated_registers().items():
        if registers not in old_gates:
            raise SystemExit(f"cones: the new netlist's clock gate {name} drives registers that no old gate drives, "
                             f"first {sorted(registers)[0]}")
        names[name] = old_gates[registers]
    new.rename(names)
    print(f"cones: {len(names)} inferred clock gates, {sum(1 for a, b in names.items() if a != b)} renamed")

    for netlist, path in ((old, old_path), (new, new_path), (layout, layout_path)):
        unknown = sorted({master for master, pins in netlist.cells.values() if pins and master not in outputs})
        if unknown:
            raise SystemExit(f"cones: {path} uses cells without a view: {' '.join(unknown)}")
    old_values = signatures(old, functions)
    new_values = signatures(new, functions)
    layout_values = signatures(layout, functions)

    # data inputs of the cut points and the output ports; clock pins go by their source
    def sinks(netlist):
        found = {}
        for name, (master, pins) in netlist.cells.items():
            if is_state(master):
                for pin, net in netlist.inputs(name).items():
                    # the scan swap ties the test enable of the inferred gates to test_mode
                    if pin not in ("CLK", "GATE_N", "SCD", "SCE") or is_clock_gate(master) and pin == "SCE" \
                            and not name.startswith("clockgate"):
                        found[(name, pin)] = net
        for port, direction in netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                found[("port", port)] = port
        return found

    old_sinks = sinks(old)
    new_sinks = sinks(new)
    layout_sinks = sinks(layout)
    state = lambda netlist: {name for name, (master, _) in netlist.cells.items() if is_state(master)}
    gone = sorted(state(old) - state(new))
    if gone:
        raise SystemExit(f"cones: cells gone from the new netlist: {' '.join(gone[:10])}")
    new_registers = sorted(state(new) - state(old))
    missing = sorted(state(old) - state(layout))
    if missing:
        raise SystemExit(f"cones: cells of the old netlist missing from the layout: {' '.join(missing[:10])}")

    # the layout must hold the old netlist's logic, or it is not the layout of that netlist
    differing = [sink for sink, net in old_sinks.items()
                 if sink not in layout_sinks or layout_values[layout_sinks[sink]] != old_values[net]]
    if differing:
        raise SystemExit(f"cones: {len(differing)} inputs differ between the old netlist and the layout, "
                         f"first {differing[0][0]}/{differing[0][1]}")
    for name in state(old):
        for pin, net in old.inputs(name).items():
            if pin == "CLK" and clock_source(old, net) != clock_source(new, new.inputs(name)[pin]):
                raise SystemExit(f"cones: the clock of {name} changed, which this ECO cannot follow")

    # a sink is changed where its signature differs or its fan-in reaches a new register, since a difference
    # behind a rare condition (a register address, say) can escape the patterns
    reaches_new = {}
    fresh_set = set(new_registers)
    for net in new.driver:
        stack = [net]
        while stack:
            top = stack[-1]
            if top in reaches_new:
                stack.pop()
                continue
            driver = new.driver.get(top)
            if driver is None:
                reaches_new[top] = False
            elif is_state(new.cells[driver[0]][0]):
                reaches_new[top] = driver[0] in fresh_set
            else:
                sources = list(new.inputs(driver[0]).values())
                waiting = [source for source in sources if source not in reaches_new]
                if waiting:
                    stack.extend(waiting)
                    continue
                reaches_new[top] = any(reaches_new[source] for source in sources)
            stack.pop()
    prover = Prover(functions)
    candidates = sorted(sink for sink, net in new_sinks.items()
                        if sink[0] not in new_registers
                        and (new_values[net] != old_values[old_sinks[sink]] or reaches_new.get(net, False)))
    changed = []
    for sink in candidates:
        if new_values[new_sinks[sink]] != old_values[old_sinks[sink]]:
            changed.append(sink)
        else:
            prover.equal(sink, prover.term(new, "n", new_sinks[sink]), prover.term(old, "o", old_sinks[sink]))
    changed = sorted(changed + prover.run())
    for sink in changed:
        if sink[0] == "port":
            raise SystemExit(f"cones: output {sink[1]} changed, which this ECO does not rewire")

    # one net of the layout for each function, the logical source first
    source_of = {}
    rank = {}
    for net, value in layout_values.items():
        driver = layout.driver.get(net)
        master = layout.cells[driver[0]][0] if driver else ""
        level = 2 if is_buffer(master) else 1 if is_inverter(master) else 0
        if net.startswith("const:"):
            continue
        if value not in source_of or level < rank[value]:
            source_of[value] = net
            rank[value] = level

    # supports: the cut points in a net's fan-in; a match must have the same support, since a rare net
    # (a wide compare, say) can show the signature of another rare net or of a constant under random patterns
    def support_of(netlist, memo):
        def support(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in memo:
                    stack.pop()
                    continue
                driver = netlist.driver.get(top)
                if top.startswith("const:"):
                    memo[top] = frozenset()
                elif driver is None:
                    memo[top] = frozenset([("port", top)])
                elif is_state(netlist.cells[driver[0]][0]):
                    memo[top] = frozenset([driver[0]])
                else:
                    sources = list(netlist.inputs(driver[0]).values())
                    waiting = [source for source in sources if source not in memo]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    memo[top] = frozenset().union(*(memo[source] for source in sources))
                stack.pop()
            return memo[net]
        return support

    new_support = support_of(new, {})
    layout_support = support_of(layout, {})
    fresh = set(new_registers)

    def cone(net):
        nets = []
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen or top not in new.driver:
                continue
            seen.add(top)
            nets.append(top)
            name = new.driver[top][0]
            if not is_state(new.cells[name][0]):
                stack.extend(new.inputs(name).values())
        return nets

    # loads moved to a new net: where the new netlist reads, in place of an old register's output, a new net
    # that differs from it only under some condition (the register's value with the floor folded in, say),
    # the layout's logic behind that output is kept and its input pins move to the new net
    old_support = support_of(old, {})

    # with ECO_CONES_INVERTERS set, the walk also passes a pair of inverters that A0's repair laid as a buffer, where
    # every reader behind the inverter takes the register's own polarity; a scan data pin behind the pair then stays
    # on A0's net while the logic loads move (release 1.4, the fast grade)
    through_inverters = bool(os.environ.get("ECO_CONES_INVERTERS"))

    def even_behind(net, inverted):
        """Whether every reader behind a net, through buffers and inverters, takes the register's polarity."""
        stack = [(net, inverted)]
        while stack:
            top, odd = stack.pop()
            for cell, pin in layout.loads[top]:
                master, pins = layout.cells[cell]
                if is_buffer(master):
                    stack.append((pins["X"], odd))
                elif is_inverter(master):
                    stack.append((pins["Y"], not odd))
                elif (not is_state(master) or (cell, pin) in layout_sinks) and odd:
                    return False
        return True

    def tree_loads(net):
        """Input pins on a layout net and on the buffers behind it, with scan and clock pins left out."""
        found = []
        stack = [(net, False)]
        while stack:
            top, odd = stack.pop()
            for cell, pin in layout.loads[top]:
                master, pins = layout.cells[cell]
                if is_buffer(master):
                    stack.append((pins["X"], odd))
                elif through_inverters and is_inverter(master) and even_behind(pins["Y"], not odd):
                    stack.append((pins["Y"], not odd))
                elif not is_state(master) or (cell, pin) in layout_sinks:
                    found.append((cell, pin))
        return found

    reached = {}

    def reach(cell, pin):
        """Sinks of the layout behind an input pin."""
        if is_state(layout.cells[cell][0]):
            return frozenset([(cell, pin)])
        if cell not in reached:
            found = set()
            seen = set()
            stack = [cell]
            while stack:
                top = stack.pop()
                if top in seen:
                    continue
                seen.add(top)
                master, pins = layout.cells[top]
                for output, net in pins.items():
                    if output not in outputs[master]:
                        continue
                    if ("port", net) in layout_sinks:
                        found.add(("port", net))
                    for load, load_pin in layout.loads[net]:
                        if not is_state(layout.cells[load][0]):
                            stack.append(load)
                        elif (load, load_pin) in layout_sinks:
                            found.add((load, load_pin))
            reached[cell] = frozenset(found)
        return reached[cell]

    scanned = {}

    def scan_behind(cell, pin):
        """Whether a scan data pin, of a flip-flop or a lockup latch, lies behind an input pin of the layout."""
        master = layout.cells[cell][0]
        if is_state(master):
            return pin == "SCD" or master.startswith("sg13g2_dll") and pin == "D"
        if cell not in scanned:
            found = False
            seen = set()
            stack = [cell]
            while stack and not found:
                top = stack.pop()
                if top in seen:
                    continue
                seen.add(top)
                top_master, pins = layout.cells[top]
                for output, net in pins.items():
                    if output not in outputs[top_master]:
                        continue
                    for load, load_pin in layout.loads[net]:
                        load_master = layout.cells[load][0]
                        if not is_state(load_master):
                            stack.append(load)
                        elif load_pin == "SCD" or load_master.startswith("sg13g2_dll") and load_pin == "D":
                            found = True
            scanned[cell] = found
        return scanned[cell]

    def overlay(overrides):
        """Signatures of the layout's sinks when some input pins read the given signatures."""
        cells = set()
        stack = [cell for cell, _ in overrides if not is_state(layout.cells[cell][0])]
        while stack:
            cell = stack.pop()
            if cell in cells:
                continue
            cells.add(cell)
            master, pins = layout.cells[cell]
            for output, net in pins.items():
                if output in outputs[master]:
                    stack.extend(load for load, _ in layout.loads[net] if not is_state(layout.cells[load][0]))
        known = {}

        def value(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in known:
                    stack.pop()
                    continue
                driver = layout.driver.get(top)
                if driver is None or driver[0] not in cells:
                    known[top] = layout_values[top]
                    stack.pop()
                    continue
                inputs = layout.inputs(driver[0])
                waiting = [source for pin, source in inputs.items()
                           if (driver[0], pin) not in overrides and source not in known]
                if waiting:
                    stack.extend(waiting)
                    continue
                master = layout.cells[driver[0]][0]
                known[top] = functions[(master, driver[1])](
                    {pin: overrides[(driver[0], pin)] if (driver[0], pin) in overrides else known[source]
                     for pin, source in inputs.items()})
                stack.pop()
            return known[net]

        return lambda sink: overrides[sink] if sink in overrides else value(layout_sinks[sink])

    def wanted(sink):
        return new_values[new_sinks[sink]] if sink in new_sinks else None

    # old outputs in the fan-in of the changed inputs, each with the new nets near it that differ from it
    # in few patterns
    nearby = {}
    changed_set = set(changed)
    for name in sorted(set().union(*(old_support(old_sinks[sink]) for sink in changed if sink[0] != "port"))):
        if isinstance(name, tuple) or name not in layout.cells or name in fresh:
            continue
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if pin not in outputs[master] or pin not in layout.cells[name][1]:
                continue
            found = []
            frontier = [net]
            seen = {net}
            for depth in range(4):
                following = []
                for top in frontier:
                    for load, _ in new.loads[top]:
                        load_master, load_pins = new.cells[load]
                        if is_state(load_master):
                            continue
                        for output, candidate in load_pins.items():
                            if output in outputs[load_master] and candidate not in seen:
                                seen.add(candidate)
                                following.append(candidate)
                                apart = bin(new_values[candidate] ^ new_values[net]).count("1")
                                if name not in new_support(candidate):
                                    continue
                                if 0 < apart <= PATTERNS // 16:
                                    found.append((candidate, False))
                                elif 0 < PATTERNS - apart <= PATTERNS // 16:
                                    found.append((candidate, True))
                frontier = following
            if found:
                nearby[(name, pin)] = sorted(found, key=lambda item: item[1])

    def polar(candidate):
        net, inverted = candidate
        return new_values[net] ^ ONES if inverted else new_values[net]

    def reroute(excluded):
        """Old outputs with the new net that their loads move to, and the loads that move."""
        chosen = {}
        overrides = {}
        for output in sorted(nearby):
            if output in excluded:
                continue
            loads = tree_loads(layout.cells[output[0]][1][output[1]])
            sinks_behind = set().union(*(reach(*load) for load in loads)) if loads else set()
            if not sinks_behind & changed_set:
                continue

            def distance(trial):
                value = overlay(trial)
                total = 0
                for sink in sinks_behind:
                    target = wanted(sink)
                    total += PATTERNS if target is None else bin(value(sink) ^ target).count("1")
                return total

            best = (distance(overrides), None)
            for candidate in nearby[output]:
                trial = dict(overrides)
                trial.update({load: polar(candidate) for load in loads})
                score = distance(trial)
                if score < best[0]:
                    best = (score, candidate)
            if best[1] is not None:
                chosen[output] = best[1]
                overrides.update({load: polar(best[1]) for load in loads})

        # a load stays where a sink behind it would differ from the new netlist, and where a scan data pin lies
        # behind it, whose value the functional patterns leave free but shift mode reads
        moved = {load: output for output in chosen
                 for load in tree_loads(layout.cells[output[0]][1][output[1]]) if not scan_behind(*load)}
        while True:
            value = overlay({load: polar(chosen[output]) for load, output in moved.items()})
            bad = {sink for load in moved for sink in reach(*load) if value(sink) != wanted(sink)}
            dropped = [load for load in moved if reach(*load) & bad]
            if not dropped:
                break
            for load in dropped:
                del moved[load]
        behind = defaultdict(set)
        for load, output in moved.items():
            for sink in reach(*load):
                behind[sink].add(output)
        return chosen, moved, behind

    def plan(rejected):
        commands = []
        created = {}
        new_nets = {}
        built = {}
        used = []
        counts = {"patches": 0, "gates": 0, "moved": 0}
        excluded = {output for key in rejected if key[0] == "reroute" for output in key[2]}
        chosen, moved, behind = reroute(excluded)

        def matches(net):
            value = new_values[net]
            if value in source_of and ("match", net) not in rejected \
                    and new_support(net) == layout_support(source_of[value]):
                return source_of[value]
            return None

        def shared(net):
            key = (new_values[net], new_support(net))
            if key in built and built[key][0] != net and ("share", net) not in rejected:
                return built[key]
            return None

        def source(net, tree=False):
            """How a pin reaches this new net: a constant, a layout net, or a net of a new cell."""
            if not new_support(net):
                return "tie", "1" if new_values[net] else "0"
            found = matches(net)
            if found is not None:
                used.append((("match", net), prover.term(new, "n", net), prover.term(layout, "l", found)))
                return ("tree" if tree else "pin"), layout_name(found)
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f"cones: new net {net} has no driver")
            master = new.cells[driver[0]][0]
            if is_buffer(master):
                return source(new.inputs(driver[0])["A"], tree)
            if is_state(master) and driver[0] not in fresh:
                raise SystemExit(f"cones: output {driver[1]} of {driver[0]} has no net in the layout")
            if tree:
                raise SystemExit(f"cones: the reset net {net} is new logic")
            # the same logic is built once where the new netlist has copies of it (one for each lane, say)
            if net not in new_nets:
                other = shared(net)
                if other is not None:
                    used.append((("share", net), prover.term(new, "n", net), prover.term(new, "n", other[0])))
                    return "pin", other[1]
            build(driver[0])
            built.setdefault((new_values[net], new_support(net)), (net, new_nets[net]))
            return "pin", new_nets[net]

        def cost(net):
            stack = [net]
            counted = set()
            total = 0
            while stack:
                top = stack.pop()
                if top in counted or not new_support(top) or top in new_nets or matches(top) is not None \
                        or shared(top) is not None:
                    continue
                counted.add(top)
                driver = new.driver[top]
                if is_state(new.cells[driver[0]][0]):
                    if driver[0] not in fresh:
                        return 10 ** 9
                    continue
                if not is_buffer(new.cells[driver[0]][0]):
                    total += 1
                stack.extend(new.inputs(driver[0]).values())
            return total

        def build(name):
            if name in created:
                return
            master, pins = new.cells[name]
            register = is_state(master)
            if register and not is_register(master):
                raise SystemExit(f"cones: new cell {name} is a {master}, which this ECO does not add")
            if not register:
                counts["gates"] += 1
            created[name] = layout_name(name) if register else "eco_b0" + name.rstrip("_")
            commands.append(("cell", created[name], master))
            for pin, net in pins.items():
                if pin in outputs[master]:
                    new_nets[net] = layout_name(net) if register else "eco_b0_net" + net.rstrip("_")
                    commands.append(("net", new_nets[net]))
                    commands.append(("pin", created[name], pin, new_nets[net]))
            for pin, net in sorted(new.inputs(name).items()):
                if register and pin == "CLK":
                    gate, gate_pin = clock_source(new, net)
                    if gate == "port":
                        root = gate_pin
                    elif gate in layout.cells and gate_pin in layout.cells[gate][1]:
                        root = layout.cells[gate][1][gate_pin]
                    else:
                        raise SystemExit(f"cones: the clock source {gate} of {name} is not in the layout")
                    commands.append(("clock", created[name], pin, layout_name(root)))
                    continue
                kind, value = source(net, tree=register and pin in ("RESET_B", "SET_B"))
                commands.append((kind, created[name], pin, value))

        # a changed input that keeps its old value wherever a select is low gets a multiplexer in front of
        # its old net, in place of a copy of its whole new cone; so does a new net that loads move to
        def patch(net, old_net, complement=False):
            value = new_values[net] ^ (ONES if complement else 0)
            difference = value ^ layout_values[old_net]
            nets = [candidate for candidate in cone(net) if new_support(candidate) & fresh]
            costs = {}

            def cost_once(candidate):
                if candidate not in costs:
                    costs[candidate] = cost(candidate)
                return costs[candidate]

            ranked = []
            limit = cost(net) + complement
            for select in nets:
                for inverted in (False, True):
                    care = new_values[select] ^ (ONES if inverted else 0)
                    if difference & ~care & ONES:
                        continue
                    options = []
                    if value & care == 0:
                        options.append((0, "low", None))
                    elif value & care == care:
                        options.append((0, "high", None))
                    for data in nets:
                        if (new_values[data] ^ value) & care == 0:
                            options.append((cost_once(data), "data", data))
                    for data_cost, kind, data in options:
                        key = ("patch", net, old_net, complement, select, inverted, kind, data)
                        total = cost_once(select) + data_cost + 1
                        if key not in rejected and total < limit:
                            ranked.append((total, key))

            # a rare select can fit the patterns by chance, so the cheapest candidates are proved at once
            # and the cheapest that holds is taken
            def check(key):
                select, inverted, kind, data = key[4:]
                select_term = prover.term(new, "n", select)
                if inverted:
                    select_term = f"(not {select_term})"
                data_term = {"low": "false", "high": "true"}.get(kind) or prover.term(new, "n", data)
                target = prover.term(new, "n", net)
                if complement:
                    target = f"(not {target})"
                return key, target, f"(ite {select_term} {data_term} {prover.term(layout, 'l', old_net)})"

            ranked.sort(key=lambda item: (item[0], str(item[1])))
            screened = [check(key) for _, key in ranked[:16]]
            for item in screened:
                prover.equal(*item)
            failed = set(prover.run())
            held = [item for item in screened if item[0] not in failed]
            if not held:
                return None
            key = held[0][0]
            select, inverted, kind, data = key[4:]
            select_kind, select_net = source(select)
            if select_kind != "pin":
                return None
            used.append(held[0])
            counts["patches"] += 1
            name = f"eco_b0_patch_{counts['patches']}"
            out = f"eco_b0_patch_net_{counts['patches']}"
            old_name = layout_name(old_net)
            if kind == "low":
                master, pins = ("sg13g2_and2_1", {"A": select_net, "B": old_name}) if inverted else \
                    ("sg13g2_nor2b_1", {"A": select_net, "B_N": old_name})
            elif kind == "high":
                master, pins = ("sg13g2_nand2b_1", {"A_N": old_name, "B": select_net}) if inverted else \
                    ("sg13g2_or2_1", {"A": select_net, "B": old_name})
            else:
                data_kind, data_net = source(data)
                if data_kind == "tie":
                    return None
                master = "sg13g2_mux2_1"
                pins = {"S": select_net, "A0": data_net if inverted else old_name,
                        "A1": old_name if inverted else data_net}
            output = {"sg13g2_mux2_1": "X", "sg13g2_and2_1": "X", "sg13g2_or2_1": "X"}.get(master, "Y")
            commands.append(("cell", name, master))
            commands.append(("net", out))
            commands.append(("pin", name, output, out))
            for input_pin, input_net in pins.items():
                commands.append(("pin", name, input_pin, input_net))
            return out

        for name in new_registers:
            build(name)
        counts["register cones"] = counts["gates"]

        # old loads onto the new nets, each sink behind them proved with the moved pins reading the new logic
        targets = {}
        terms = {}
        for output, (net, inverted) in sorted(chosen.items()):
            if output not in moved.values():
                continue
            old_net = layout.cells[output[0]][1][output[1]]
            terms[output] = prover.term(new, "n", net)
            if inverted:
                terms[output] = f"(not {terms[output]})"
            targets[output] = None if os.environ.get("ECO_CONES_COPY") else patch(net, old_net, inverted)
            if targets[output] is not None:
                continue
            before = counts["gates"]
            targets[output] = source(net)[1]
            counts.setdefault("copies", []).append((output[0], output[1], counts["gates"] - before))
            if inverted:
                # only the complement of the new net is in the new netlist
                counts["gates"] += 1
                name = f"eco_b0_invert_{counts['gates']}"
                commands.append(("cell", name, "sg13g2_inv_1"))
                commands.append(("net", name + "_net"))
                commands.append(("pin", name, "Y", name + "_net"))
                commands.append(("pin", name, "A", targets[output]))
                targets[output] = name + "_net"
        overrides = {load: terms[output] for load, output in moved.items()}
        tag = f"r{len(rejected)}"
        for load, output in sorted(moved.items()):
            commands.append(("move", layout_name(load[0]), load[1], targets[output]))
            counts["moved"] += 1
        for sink, outputs_behind in sorted(behind.items()):
            right = overrides[sink] if sink in overrides else prover.term(layout, tag, layout_sinks[sink], overrides)
            used.append((("reroute", sink, tuple(sorted(outputs_behind))), prover.term(new, "n", new_sinks[sink]), right))

        for cell, pin in changed:
            if (cell, pin) in behind:
                continue
            out = None if os.environ.get("ECO_CONES_COPY") else patch(new_sinks[(cell, pin)], layout_sinks[(cell, pin)])
            if out is not None:
                commands.append(("move", layout_name(cell), pin, out))
                continue
            before = counts["gates"]
            kind, value = source(new_sinks[(cell, pin)])
            commands.append(("move" if kind == "pin" else "move_" + kind, layout_name(cell), pin, value))
            counts.setdefault("copies", []).append((cell, pin, counts["gates"] - before))
        return commands, used, counts

    # plans are proved exactly, and what fails a proof is left out of the next plan
    rejected = set()
    for attempt in range(6):
        commands, used, counts = plan(rejected)
        for key, left, right in used:
            prover.equal(key, left, right)
        failed = prover.run()
        print(f"cones: plan {attempt + 1} holds {len(used)} matches and multiplexers, {len(failed)} not proved")
        for key in sorted(failed, key=str):
            print(f"not proved: {' '.join(str(part) for part in key)}")
        if not failed:
            break
        rejected.update(failed)
    else:
        raise SystemExit("cones: no plan whose matches are all proved")

    with open(out_path, "w") as out:
        for command in commands:
            out.write(" ".join(command) + "\n")
    for cell, pin in changed:
        print(f"changed {cell}/{pin}")
    print(f"cones: {counts['register cones']} gates in the fan-in of the new registers")
    for cell, pin, gates in counts.get("copies", []):
        print(f"copied the cone of {cell}/{pin}: {gates} new gates")
    for name in new_registers:
        print(f"new register {name}")
    print(f"cones: {len(changed)} inputs changed, {len(new_registers)} new registers, "
          f"{counts['gates'] + counts['patches']} new gates ({counts['patches']} in front of old inputs), "
          f"{counts['moved']} old loads moved to new nets")


if __name__ == "__main__":
    main()
