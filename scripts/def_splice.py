import argparse
import re
import sys


def net_entries(path):
    # NETS entries by name: the lines of each, as read, and its tokens
    entries = {}
    order = []
    inside = False
    found = False
    current = None
    with open(path, newline="") as text:
        for line in text:
            if not inside:
                if re.match(r"NETS\s+\d+\s*;", line):
                    inside = found = True
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if current is None:
                if not tokens:
                    continue
                if tokens[0] != "-" or len(tokens) < 2:
                    raise ValueError("%s: NETS line outside an entry: %s" % (path, line.strip()))
                current = {"name": tokens[1], "lines": [], "tokens": []}
            elif tokens and tokens[0] == "-":
                raise ValueError("%s: entry %s has no ';'" % (path, current["name"]))
            current["lines"].append(line)
            current["tokens"].extend(tokens)
            if tokens and tokens[-1] == ";":
                if current["name"] in entries:
                    raise ValueError("%s: net %s appears twice" % (path, current["name"]))
                entries[current["name"]] = current
                order.append(current["name"])
                current = None
    if not found:
        raise ValueError("%s: no NETS section" % path)
    if current is not None:
        raise ValueError("%s: NETS ends inside the entry of %s" % (path, current["name"]))
    return entries


def connections(tokens):
    # ( inst pin ) pairs before the first '+'
    pairs = []
    index = 2
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise ValueError("connection list of %s: unexpected %s" % (tokens[1], tokens[index]))
        pairs.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return sorted(pairs)


def routing_layers(tokens):
    # metal layers and vias named in the routing of an entry
    layers = set()
    vias = set()
    routing = False
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "+" and index + 1 < len(tokens):
            routing = tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routing:
                index += 2
                layers.add(tokens[index])
                continue
        elif routing and word == "NEW":
            layers.add(tokens[index + 1])
        elif routing and word == ")" and index + 1 < len(tokens) and tokens[index + 1] not in ("(", "NEW", "+", ";", "RECT", "VIRTUAL", "MASK"):
            vias.add(tokens[index + 1])
        index += 1
    return layers, vias


def is_routed(tokens):
    return any(tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER")
               for index in range(len(tokens) - 1))


def lef_layers(path):
    # routing layers in order, and each via's layers
    routing = []
    vias = {}
    with open(path) as text:
        lines = text.read().splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) >= 2 and words[0].upper() == "LAYER" and not lines[index].startswith((" ", "\t")):
            name = words[1]
            index += 1
            while index < len(lines) and not re.match(r"\s*END\s+%s\s*$" % re.escape(name), lines[index]):
                if re.match(r"\s*TYPE\s+ROUTING\s*;", lines[index], re.I):
                    routing.append(name)
                index += 1
        elif len(words) >= 2 and words[0].upper() == "VIA" and not lines[index].startswith((" ", "\t")):
            name = words[1]
            vias[name] = set()
            index += 1
            while index < len(lines) and not re.match(r"\s*END\s+%s\s*$" % re.escape(name), lines[index]):
                match = re.match(r"\s*LAYER\s+(\S+)\s*;", lines[index], re.I)
                if match:
                    vias[name].add(match.group(1))
                index += 1
        index += 1
    if not routing:
        raise ValueError("%s: no routing layer" % path)
    return routing, vias


def def_vias(path):
    # vias of the DEF's own VIAS section, by their LAYERS or RECT layers
    vias = {}
    inside = False
    with open(path) as text:
        for line in text:
            if re.match(r"VIAS\s+\d+\s*;", line):
                inside = True
                continue
            if not inside:
                if line.startswith("COMPONENTS"):
                    break
                continue
            if line.startswith("END VIAS"):
                break
            tokens = line.split()
            if tokens and tokens[0] == "-":
                name = tokens[1]
                vias[name] = set()
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            if match:
                vias[name].update(match.groups())
            vias[name].update(re.findall(r"\+ RECT (\S+)", line))
    return vias


def main():
    parser = argparse.ArgumentParser(description="splice the routed wiring of listed nets into a patched DEF")
    parser.add_argument("patched_def")
    parser.add_argument("routed_def")
    parser.add_argument("net_list")
    parser.add_argument("output_def")
    parser.add_argument("--lef", required=True, help="technology LEF, for layer order and vias")
    parser.add_argument("--top-layer", default="Metal4", help="highest layer the listed nets may use")
    args = parser.parse_args()

    with open(args.net_list) as text:
        names = [line.strip() for line in text if line.strip()]
    if not names:
        sys.exit("def splice: %s lists no net" % args.net_list)

    routing, vias = lef_layers(args.lef)
    if args.top_layer not in routing:
        sys.exit("def splice: %s is no routing layer of %s" % (args.top_layer, args.lef))
    held_layers = set(routing[routing.index(args.top_layer) + 1:])
    vias.update(def_vias(args.routed_def))

    patched = net_entries(args.patched_def)
    routed = net_entries(args.routed_def)

    # each listed net checked on its own, every failure told
    failures = []
    for name in names:
        if name not in patched:
            failures.append("%s is not in %s" % (name, args.patched_def))
            continue
        if name not in routed:
            failures.append("%s is missing from %s" % (name, args.routed_def))
            continue
        tokens = routed[name]["tokens"]
        # a net that the patch left with one pin, its driver, has nothing to route
        if len(connections(tokens)) < 2 and not is_routed(tokens):
            if connections(patched[name]["tokens"]) != connections(tokens):
                failures.append("%s connects other pins in %s than in %s" % (name, args.routed_def, args.patched_def))
            continue
        if not is_routed(tokens):
            failures.append("%s is not routed in %s" % (name, args.routed_def))
            continue
        if connections(patched[name]["tokens"]) != connections(tokens):
            failures.append("%s connects other pins in %s than in %s" % (name, args.routed_def, args.patched_def))
        layers, used_vias = routing_layers(tokens)
        unknown = sorted(via for via in used_vias if via not in vias)
        if unknown:
            failures.append("%s uses vias of no known layers: %s" % (name, " ".join(unknown)))
        above = sorted((layers | set().union(*(vias.get(via, set()) for via in used_vias))) & held_layers)
        if above:
            failures.append("%s has wire on %s" % (name, " ".join(above)))
    for failure in failures:
        print("def splice: %s" % failure)
    if failures:
        sys.exit("def splice: %d failures, no DEF written" % len(failures))

    # every line of the patched DEF as read, but the listed entries
    listed = set(names)
    replaced = 0
    with open(args.patched_def, newline="") as source, open(args.output_def, "w", newline="") as output:
        inside = False
        skipping = False
        for line in source:
            if not inside:
                output.write(line)
                inside = re.match(r"NETS\s+\d+\s*;", line) is not None
                continue
            if line.startswith("END NETS"):
                inside = False
                output.write(line)
                continue
            tokens = line.split()
            if not skipping and tokens and tokens[0] == "-" and tokens[1] in listed:
                output.writelines(routed[tokens[1]]["lines"])
                replaced += 1
                skipping = True
            if skipping:
                if tokens and tokens[-1] == ";":
                    skipping = False
                continue
            output.write(line)
    if replaced != len(listed):
        sys.exit("def splice: replaced %d entries for %d listed nets" % (replaced, len(listed)))
    print("def splice: %d nets spliced from %s into %s" % (replaced, args.routed_def, args.output_def))


if __name__ == "__main__":
    main()
