import argparse
import difflib
import itertools
import re
import sys


class Fault(Exception):
    pass


def nanometres(text):
    match = re.fullmatch(r"(-?)(\d+)(?:\.(\d*))?", text)
    if not match:
        raise Fault("%s is not a coordinate" % text)
    fraction = (match.group(3) or "").rstrip("0")
    if len(fraction) > 3:
        raise Fault("%s is finer than 1 nm" % text)
    value = int(match.group(2)) * 1000 + int(fraction.ljust(3, "0"))
    return -value if match.group(1) else value


def microns(value):
    sign = "-" if value < 0 else ""
    return "%s%d.%03d" % (sign, abs(value) // 1000, abs(value) % 1000)


def points(values):
    return " ".join(microns(value) for value in values)


def read_lines(path):
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise Fault(str(error))
    if not any(line.strip() for line in lines):
        raise Fault("%s is empty" % path)
    return lines


def statement(words, count):
    if words[-1] != ";" or len(words) != count + 2:
        raise Fault("cannot read %s" % " ".join(words))
    return words[1:-1]


def row_key(columns, row):
    return tuple(nanometres(field) if column.endswith("_um") else field for column, field in zip(columns, row))


def read_lef(path):
    footprint = {"macro": None, "foreign": None, "class": None, "origin": None, "size": None, "pins": {}}
    units = None
    state = "top"
    pin = port = layer = None
    lines = read_lines(path)
    try:
        for number, line in enumerate(lines, 1):
            words = line.split()
            where = "%s line %d" % (path, number)
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]

            # outside the macro
            if state == "top":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                    continue
                if words == ["UNITS"]:
                    state = "units"
                elif keyword == "MACRO" and len(words) == 2 and footprint["macro"] is None:
                    footprint["macro"] = words[1]
                    state = "macro"
                elif words == ["END", "LIBRARY"]:
                    state = "done"
                else:
                    raise Fault("cannot read %s" % line.strip())
            elif state == "units":
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = statement(words, 2)[1]
                elif words == ["END", "UNITS"]:
                    state = "top"
                else:
                    raise Fault("cannot read %s" % line.strip())

            # macro statements
            elif state == "macro":
                if keyword == "FOREIGN" and len(words) in (3, 5, 6):
                    values = statement(words, len(words) - 2)
                    footprint["foreign"] = values[:1] + [microns(nanometres(value)) for value in values[1:3]] + values[3:]
                elif keyword == "CLASS" and len(words) in (3, 4):
                    footprint["class"] = statement(words, len(words) - 2)
                elif keyword == "ORIGIN":
                    footprint["origin"] = [nanometres(word) for word in statement(words, 2)]
                elif keyword == "SIZE":
                    width, by, height = statement(words, 3)
                    if by != "BY":
                        raise Fault("cannot read %s" % line.strip())
                    footprint["size"] = [nanometres(width), nanometres(height)]
                elif keyword == "PIN" and len(words) == 2:
                    if words[1] in footprint["pins"]:
                        raise Fault("pin %s is given twice" % words[1])
                    pin = footprint["pins"][words[1]] = {"direction": None, "use": None, "ports": 0, "shapes": []}
                    name = words[1]
                    state = "pin"
                elif words == ["OBS"]:
                    state = "obs"
                elif words == ["END", footprint["macro"]]:
                    state = "top"
                else:
                    raise Fault("cannot read %s" % line.strip())
            elif state == "obs":
                if words == ["END"]:
                    state = "macro"

            # pins and their ports
            elif state == "pin":
                if keyword in ("DIRECTION", "USE"):
                    pin[keyword.lower()] = statement(words, 1)[0]
                elif keyword.startswith("ANTENNA"):
                    continue
                elif words == ["PORT"]:
                    pin["ports"] += 1
                    port = len(pin["shapes"])
                    layer = None
                    state = "port"
                elif words == ["END", name]:
                    for key in ("direction", "use"):
                        if pin[key] is None:
                            raise Fault("pin %s has no %s" % (name, key.upper()))
                    if not pin["shapes"]:
                        raise Fault("pin %s has no shape" % name)
                    pin["shapes"].sort()
                    state = "macro"
                else:
                    raise Fault("cannot read %s" % line.strip())
            elif state == "port":
                if keyword == "LAYER":
                    layer = statement(words, 1)[0]
                elif keyword == "RECT" and layer:
                    x0, y0, x1, y1 = [nanometres(word) for word in statement(words, 4)]
                    pin["shapes"].append((layer, "rect", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif keyword == "POLYGON" and layer and len(words) % 2 == 0 and len(words) >= 8:
                    corners = [nanometres(word) for word in statement(words, len(words) - 2)]
                    pin["shapes"].append((layer, "polygon", tuple(corners)))
                elif words == ["END"]:
                    if len(pin["shapes"]) == port:
                        raise Fault("a PORT of pin %s has no shape" % name)
                    state = "pin"
                else:
                    raise Fault("cannot read %s" % line.strip())
            else:
                raise Fault("cannot read %s after END LIBRARY" % line.strip())
    except Fault as error:
        raise Fault("%s: %s" % (where, error))

    # whole file
    if state != "done":
        raise Fault("%s ends inside %s" % (path, "the library" if state == "top" else "a %s section" % state.upper()))
    if units != "1000":
        raise Fault("%s gives DATABASE MICRONS %s, the footprint counts in nanometres at 1000" % (path, units))
    if footprint["macro"] is None or footprint["size"] is None:
        raise Fault("%s has no MACRO with a SIZE" % path)
    if not footprint["pins"]:
        raise Fault("%s has no PIN" % path)
    return footprint


def read_pins(path):
    lines = [line for line in read_lines(path) if not line.startswith("#")]
    if not lines:
        raise Fault("%s has no header" % path)
    columns = lines[0].split(",")
    rows = [line.split(",") for line in lines[1:]]
    for number, row in enumerate(rows, 1):
        if len(row) != len(columns):
            raise Fault("%s row %d: %d fields, the header has %d" % (path, number, len(row), len(columns)))
        try:
            row_key(columns, row)
        except Fault as error:
            raise Fault("%s row %d: %s" % (path, number, error))
    if not rows:
        raise Fault("%s has a header and no rows" % path)
    return columns, rows


def write(footprint, columns, rows, path, comment):
    lines = ["# %s" % comment, "macro %s" % footprint["macro"]]
    if footprint["foreign"]:
        lines.append("foreign %s" % " ".join(footprint["foreign"]))
    if footprint["class"]:
        lines.append("class %s" % " ".join(footprint["class"]))
    if footprint["origin"]:
        lines.append("origin %s" % points(footprint["origin"]))
    lines.append("size %s" % points(footprint["size"]))
    for name, pin in sorted(footprint["pins"].items()):
        lines.append("pin %s direction %s use %s ports %d" % (name, pin["direction"], pin["use"], pin["ports"]))
        lines.extend("%s %s %s" % (kind, layer, points(values)) for layer, kind, values in pin["shapes"])
    lines.append("columns %s" % ",".join(columns))
    lines.extend("row %s" % ",".join(row) for row in rows)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_reference(path):
    footprint = {"macro": None, "foreign": None, "class": None, "origin": None, "size": None, "pins": {}}
    columns = None
    rows = []
    pin = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if line.startswith("#"):
            continue
        try:
            if words[0] == "macro" and len(words) == 2:
                footprint["macro"] = words[1]
            elif words[0] in ("foreign", "class"):
                footprint[words[0]] = words[1:]
            elif words[0] in ("origin", "size") and len(words) == 3:
                footprint[words[0]] = [nanometres(word) for word in words[1:]]
            elif words[0] == "pin" and words[2:7:2] == ["direction", "use", "ports"] and len(words) == 8:
                pin = footprint["pins"][words[1]] = {"direction": words[3], "use": words[5], "ports": int(words[7]), "shapes": []}
            elif words[0] in ("rect", "polygon") and pin is not None:
                pin["shapes"].append((words[1], words[0], tuple(nanometres(word) for word in words[2:])))
            elif words[0] == "columns" and len(words) == 2:
                columns = words[1].split(",")
            elif words[0] == "row" and columns and len(line[4:].split(",")) == len(columns):
                rows.append(line[4:].split(","))
                row_key(columns, rows[-1])
            else:
                raise Fault("cannot read %s" % line.strip())
        except (Fault, ValueError) as error:
            raise Fault("%s line %d: %s" % (path, number, error))
    if footprint["macro"] is None or footprint["size"] is None or not footprint["pins"] or not rows:
        raise Fault("%s lacks its macro, size, pins or pin order rows" % path)
    return footprint, columns, rows


def shape_text(shape):
    layer, kind, values = shape
    return "%s %s (%s)" % (layer, kind, points(values))


def shape_change(old, new):
    if old[1:] == new[1:]:
        return "layer changed from %s to %s at (%s)" % (old[0], new[0], points(old[2]))
    if old[0] == new[0] and old[1] == new[1] == "rect":
        old_box, new_box = old[2], new[2]
        if new_box[2] - new_box[0] == old_box[2] - old_box[0] and new_box[3] - new_box[1] == old_box[3] - old_box[1]:
            shift = (new_box[0] - old_box[0], new_box[1] - old_box[1])
            return "%s rect moved by (%s) um from (%s) to (%s)" % (old[0], points(shift), points(old_box), points(new_box))
    return "shape %s is now %s" % (shape_text(old), shape_text(new))


def compare_macro(old, new):
    for key in ("macro", "foreign", "class"):
        if old[key] != new[key]:
            yield "%s changed from %s to %s" % (key, " ".join(old[key] or ["none"]), " ".join(new[key] or ["none"]))
    for key in ("origin", "size"):
        if old[key] != new[key]:
            yield "%s changed from %s to %s" % (key, points(old[key] or []) or "none", points(new[key] or []) or "none")


def compare_pins(old_pins, new_pins):
    for name in sorted(set(old_pins) - set(new_pins)):
        yield "pin %s removed" % name
    for name in sorted(set(new_pins) - set(old_pins)):
        pin = new_pins[name]
        layers = sorted({shape[0] for shape in pin["shapes"]})
        yield "pin %s added: %s %s on %s" % (name, pin["direction"], pin["use"], " and ".join(layers))
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        for key in ("direction", "use", "ports"):
            if old[key] != new[key]:
                yield "pin %s: %s changed from %s to %s" % (name, key, old[key], new[key])
        removed = [shape for shape in old["shapes"] if shape not in new["shapes"]]
        added = [shape for shape in new["shapes"] if shape not in old["shapes"]]
        for before, after in itertools.zip_longest(removed, added):
            if after is None:
                yield "pin %s: shape %s removed" % (name, shape_text(before))
            elif before is None:
                yield "pin %s: shape %s added" % (name, shape_text(after))
            else:
                yield "pin %s: %s" % (name, shape_change(before, after))


def compare_rows(columns, old_rows, new_rows):
    old_keys = [row_key(columns, row) for row in old_rows]
    new_keys = [row_key(columns, row) for row in new_rows]
    removed, added = {}, {}
    matcher = difflib.SequenceMatcher(None, old_keys, new_keys, autojunk=False)
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        for before, after in itertools.zip_longest(range(old_start, old_end), range(new_start, new_end)):
            if after is None:
                removed[old_keys[before]] = before
            elif before is None:
                added[new_keys[after]] = after
            else:
                yield "pin order row %d changed from %s to %s" % (after + 1, ",".join(old_rows[before]), ",".join(new_rows[after]))
    for row, before in removed.items():
        if row in added:
            yield "pin order row %d moved to row %d: %s" % (before + 1, added.pop(row) + 1, ",".join(old_rows[before]))
        else:
            yield "pin order row %d removed: %s" % (before + 1, ",".join(old_rows[before]))
    for row, after in added.items():
        yield "pin order row %d added: %s" % (after + 1, ",".join(new_rows[after]))


def extract(args):
    footprint = read_lef(args.lef)
    columns, rows = read_pins(args.pins)
    comment = "generated by scripts/footprint.py from %s (%s and %s); do not edit" % (args.revision, args.lef, args.pins)
    write(footprint, columns, rows, args.output, comment)
    shapes = sum(len(pin["shapes"]) for pin in footprint["pins"].values())
    print("footprint: %s written, %d pins, %d shapes, %d pin order rows" % (args.output, len(footprint["pins"]), shapes, len(rows)))
    return 0


def check(args):
    footprint = read_lef(args.lef)
    columns, rows = read_pins(args.pins)
    reference, reference_columns, reference_rows = read_reference(args.reference)
    if columns != reference_columns:
        raise Fault("%s has the header %s, the reference %s" % (args.pins, ",".join(columns), ",".join(reference_columns)))

    differences = list(compare_macro(reference, footprint))
    differences += compare_pins(reference["pins"], footprint["pins"])
    differences += compare_rows(columns, reference_rows, rows)
    for difference in differences:
        print("footprint: %s" % difference)
    shapes = sum(len(pin["shapes"]) for pin in footprint["pins"].values())
    print("footprint: %s, %d pins, %d shapes and %d pin order rows against %s" % (
        footprint["macro"], len(footprint["pins"]), shapes, len(rows), args.reference))
    if differences:
        print("footprint: FAIL, %d difference%s" % (len(differences), "" if len(differences) == 1 else "s"))
        return 1
    print("footprint: PASS")
    return 0


parser = argparse.ArgumentParser(description="outline, pins and pin order of a block's abstract, kept from one release to the next")
commands = parser.add_subparsers(dest="command", required=True)
extract_parser = commands.add_parser("extract", help="write the footprint file of a LEF and its pin order file")
extract_parser.add_argument("lef")
extract_parser.add_argument("pins")
extract_parser.add_argument("-o", "--output", required=True)
extract_parser.add_argument("--revision", required=True, help="views the footprint comes from, named in its comment line")
extract_parser.set_defaults(run=extract)
check_parser = commands.add_parser("check", help="compare a LEF and its pin order file with a footprint file")
check_parser.add_argument("lef")
check_parser.add_argument("pins")
check_parser.add_argument("reference")
check_parser.set_defaults(run=check)
args = parser.parse_args()

try:
    sys.exit(args.run(args))
except Fault as error:
    print("footprint: %s" % error, file=sys.stderr)
    sys.exit(2)
