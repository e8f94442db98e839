#!/usr/bin/env python3
import argparse
import re
import sys

POWER_USES = {"POWER", "GROUND"}
SHOWN = 5


class ViewError(Exception):
    pass


# DEF: die outline in microns
def die_size(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                text = line
                while ";" not in text:
                    text += next(handle)
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                if units is None or len(points) < 2:
                    raise ViewError(f"{path}: DIEAREA without UNITS or points")
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units, units
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ViewError(f"{path}: no DIEAREA")


# Verilog: ports of one module, bit by bit
def netlist_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    header = [name.strip() for name in match.group(1).split(",")]
    identifier = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
    if not all(identifier.match(name) for name in header):
        raise ViewError(f"{path}: the header of {top} is not a plain list of port names")
    declared = {}
    pattern = r"\b(input|output|inout)\b\s*(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?([^;]*);"
    for direction, msb, lsb, names in re.findall(pattern, match.group(2)):
        for name in (name.strip() for name in names.split(",")):
            if not identifier.match(name):
                raise ViewError(f"{path}: unread {direction} declaration of {name!r}")
            declared[name] = (direction, msb, lsb)
    missing = [name for name in header if name not in declared]
    if missing:
        raise ViewError(f"{path}: no direction for {', '.join(missing[:SHOWN])}")
    ports = {}
    for name in header:
        direction, msb, lsb = declared[name]
        if msb == "":
            ports[name] = direction
            continue
        step = 1 if int(lsb) >= int(msb) else -1
        for bit in range(int(msb), int(lsb) + step, step):
            ports[f"{name}[{bit}]"] = direction
    return ports


# LEF: size and signal pins of one macro
def lef_macro(path, top):
    with open(path) as handle:
        text = handle.read()
    name = re.escape(top)
    match = re.search(rf"^\s*MACRO\s+{name}\s*$(.*?)^\s*END\s+{name}\s*$", text, re.M | re.S)
    if not match:
        raise ViewError(f"{path}: no MACRO {top}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: MACRO {top} has no SIZE")
    blocks = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
    if len(blocks) != len(re.findall(r"^\s*PIN\s", body, re.M)):
        raise ViewError(f"{path}: a PIN of {top} has no END")
    pins = {}
    for pin, block in blocks:
        use = re.search(r"^\s*USE\s+(\w+)", block, re.M)
        if use and use.group(1) in POWER_USES:
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", block, re.M)
        if not direction:
            raise ViewError(f"{path}: PIN {pin} has no DIRECTION")
        pins[pin] = direction.group(1).lower()
    return float(size.group(1)), float(size.group(2)), pins


# Liberty
TOKEN = re.compile(r"""
    (?P<space>\s+|\\[ \t]*\r?\n|/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.X | re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path} line {line}: unread text {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        word = match.group()
        if match.lastgroup == "string":
            tokens.append(("word", word[1:-1]))
        else:
            tokens.append((match.lastgroup, word))
    return tokens


def parse_liberty(path):
    tokens = tokenize(path)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def statement(parent):
        kind, name = take()
        if kind != "word":
            raise ViewError(f"{path}: {name!r} where a name was expected")
        _, mark = take()
        if mark == ":":
            words = []
            while True:
                kind, word = take()
                if word == ";" and kind == "punct":
                    break
                if kind != "word":
                    raise ViewError(f"{path}: {word!r} in the value of {name}")
                words.append(word)
            parent.attributes.setdefault(name, []).append(" ".join(words))
            return
        if mark != "(":
            raise ViewError(f"{path}: {mark!r} after {name}")
        args = []
        while True:
            kind, word = take()
            if kind == "punct" and word == ")":
                break
            if kind == "punct" and word != ",":
                raise ViewError(f"{path}: {word!r} in the arguments of {name}")
            if kind == "word":
                args.append(word)
        if peek() == ("punct", "{"):
            take()
            group = Group(name, args)
            while peek() != ("punct", "}"):
                statement(group)
            take()
            parent.groups.append(group)
        else:
            parent.attributes.setdefault(name, []).append(args)
            if peek() == ("punct", ";"):
                take()

    root = Group("file", [])
    while position < len(tokens):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_cell(path, top):
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.args == [top]]
    if not cells:
        raise ViewError(f"{path}: no cell {top}")
    return library, cells[0]


def bus_bits(library, cell, bus):
    name = bus.value("bus_type")
    types = [group for group in cell.children("type") + library.children("type") if group.args == [name]]
    if not types:
        raise ViewError(f"bus {bus.args[0]} has no type {name}")
    first = int(types[0].value("bit_from"))
    last = int(types[0].value("bit_to"))
    step = 1 if last >= first else -1
    return [f"{bus.args[0]}[{bit}]" for bit in range(first, last + step, step)]


# signal pins by name, each with its direction and its own group
def liberty_pins(library, cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = (pin.value("direction"), pin)
    for bus in cell.children("bus"):
        members = bus.children("pin")
        for pin in members:
            pins[pin.args[0]] = (pin.value("direction", bus.value("direction")), pin)
        if not members:
            for name in bus_bits(library, cell, bus):
                pins[name] = (bus.value("direction"), bus)
    missing = [name for name, (direction, _) in pins.items() if direction is None]
    if missing:
        raise ViewError(f"cell {cell.args[0]}: no direction for {', '.join(missing[:SHOWN])}")
    return pins


# timing groups by (related pin, pin, timing type), in the order written
def liberty_arcs(pins):
    arcs = {}
    for name, (_, group) in pins.items():
        for timing in group.children("timing"):
            related = timing.value("related_pin", "")
            kind = timing.value("timing_type", "combinational")
            for source in related.split() or [""]:
                arcs.setdefault((source, name, kind), []).append(timing)
    return arcs


def numbers(rows):
    return [float(item) for row in rows for item in row.split(",") if item.strip()]


def tables(timing):
    found = {}
    for table in timing.groups:
        if "values" not in table.attributes:
            continue
        found[table.kind] = {
            key: numbers(table.attributes[key][0]) for key in ("index_1", "index_2", "index_3", "values")
            if key in table.attributes
        }
    return found


def compare_pins(reference, view):
    missing = sorted(set(reference) - set(view))
    extra = sorted(set(view) - set(reference))
    turned = sorted(name for name in set(reference) & set(view) if reference[name] != view[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} netlist ports not in the view ({', '.join(missing[:SHOWN])})")
    if extra:
        problems.append(f"{len(extra)} pins not in the netlist ({', '.join(extra[:SHOWN])})")
    if turned:
        problems.append(f"{len(turned)} with another direction ("
                        + ", ".join(f"{name} {view[name]} for {reference[name]}" for name in turned[:SHOWN]) + ")")
    return problems, f"{len(view)} pins"


class Checks:
    def __init__(self):
        self.total = 0
        self.failed = 0

    def report(self, label, problems, summary):
        self.total += 1
        if problems:
            self.failed += 1
            print(f"check_views: {label}: FAIL, " + "; ".join(problems))
        else:
            print(f"check_views: {label}: pass, {summary}")


def check_arcs(checks, reference_path, view_path, top, tolerance):
    reference_library, reference_cell = liberty_cell(reference_path, top)
    view_library, view_cell = liberty_cell(view_path, top)
    units = []
    for unit in ("time_unit", "capacitive_load_unit"):
        if reference_library.value(unit) != view_library.value(unit):
            units.append(f"{unit} {view_library.value(unit)} for {reference_library.value(unit)}")
    reference = liberty_arcs(liberty_pins(reference_library, reference_cell))
    view = liberty_arcs(liberty_pins(view_library, view_cell))
    label = f"{reference_path} against {view_path}"

    missing = sorted(set(reference) - set(view))
    extra = sorted(set(view) - set(reference))
    problems = list(units)
    if missing:
        problems.append(f"{len(missing)} reference arcs not in the view (" + ", ".join(" ".join(arc) for arc in missing[:SHOWN]) + ")")
    if extra:
        problems.append(f"{len(extra)} arcs not in the reference (" + ", ".join(" ".join(arc) for arc in extra[:SHOWN]) + ")")
    checks.report(f"{label}: arcs", problems, f"{len(reference)} arcs")

    problems = list(units)
    worst = 0.0
    worst_at = ""
    compared = 0
    for arc in sorted(set(reference) & set(view)):
        ours, theirs = reference[arc], view[arc]
        name = " ".join(arc)
        if len(ours) != len(theirs):
            problems.append(f"{name}: {len(theirs)} timing groups for {len(ours)}")
            continue
        for first, second in zip(ours, theirs):
            first_tables, second_tables = tables(first), tables(second)
            if set(first_tables) != set(second_tables):
                problems.append(f"{name}: tables {' '.join(sorted(second_tables))} for {' '.join(sorted(first_tables))}")
                continue
            for kind, entries in first_tables.items():
                for key, expected in entries.items():
                    found = second_tables[kind].get(key)
                    if found is None or len(found) != len(expected):
                        problems.append(f"{name} {kind}: {key} of another shape")
                        continue
                    for old, new in zip(expected, found):
                        if key == "values":
                            compared += 1
                            if abs(new - old) > worst:
                                worst, worst_at = abs(new - old), f"{name} {kind}"
                        elif abs(new - old) > 1e-3 * max(abs(old), abs(new), 1.0):
                            problems.append(f"{name} {kind}: {key} {new:g} for {old:g}")
                            break
    if worst > tolerance:
        problems.append(f"values differ by up to {worst:.2f}, over {tolerance:g}, at {worst_at}")
    checks.report(f"{label}: values", problems[:SHOWN] + ([f"{len(problems) - SHOWN} more"] if len(problems) > SHOWN else []),
                  f"{compared} table values within {worst:.2f} of each other, tolerance {tolerance:g}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--arcs", action="append", default=[], help="REFERENCE.lib=VIEW.lib")
    parser.add_argument("--tolerance", type=float, default=1.0, help="in the libraries' time unit")
    args = parser.parse_args()

    checks = Checks()
    try:
        width, height, units = die_size(args.layout)
        ports = netlist_ports(args.netlist, args.top)
        for path in args.lef:
            lef_width, lef_height, pins = lef_macro(path, args.top)
            problems = []
            if abs(lef_width - width) > 0.5 / units or abs(lef_height - height) > 0.5 / units:
                problems.append(f"SIZE {lef_width:g} BY {lef_height:g} for the DIEAREA's {width:g} by {height:g}")
            checks.report(f"{path}: size", problems, f"{lef_width:g} by {lef_height:g} um")
            checks.report(f"{path}: pins", *compare_pins(ports, pins))
        for path in args.lib:
            library, cell = liberty_cell(path, args.top)
            pins = {name: direction for name, (direction, _) in liberty_pins(library, cell).items()}
            checks.report(f"{path}: pins", *compare_pins(ports, pins))
        for pair in args.arcs:
            reference, separator, view = pair.partition("=")
            if not separator:
                raise ViewError(f"--arcs {pair} is not REFERENCE=VIEW")
            check_arcs(checks, reference, view, args.top, args.tolerance)
    except (OSError, ValueError, ViewError) as error:
        print(f"check_views: {args.top}: FAIL, can't check: {error}")
        return 1

    if checks.total == 0:
        print(f"check_views: {args.top}: FAIL, no view to check")
        return 1
    if checks.failed:
        print(f"check_views: {args.top}: FAIL, {checks.failed} of {checks.total} checks failed")
        return 1
    print(f"check_views: {args.top}: PASS, {checks.total} checks, {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
