#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

CELL = re.compile(r"^[ \t]*(\S+)[ \t]+(\\\S+[ \t]|\S+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
COPY = re.compile(r"^(.*)_copy\d+$")


def parse(text):
    cells = {}
    for match in CELL.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins, match.span())
    return cells


# the net behind buffers and pairs of inverters, which pass the value unchanged
def root(net, drivers):
    inverted = False
    for _ in range(200):
        cell = drivers.get(net)
        if cell is None:
            break
        master, pins, _ = cell
        if master.startswith("BUF") and "A" in pins:
            net = pins["A"]
        elif master.startswith("INV") and "A" in pins:
            net, inverted = pins["A"], not inverted
        else:
            break
    return net, inverted


# output functions of the library's cells, {cell: {pin: expression}}
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\"\s)]+)", line)
                if found:
                    cell, pin = found.group(1), None
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\"\s)]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    return functions


# a Liberty function as a Python expression over bit-parallel integers
def translate(expression, inputs):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!*&+|^()'01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = both()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {both()})"
        return left

    def both():
        left = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {exclusive()})"
        return left

    def exclusive():
        left = factor()
        while peek() == "^":
            take()
            left = f"({left} ^ {factor()})"
        return left

    def factor():
        item = take()
        if item == "!":
            value = f"(~{factor()})"
        elif item == "(":
            value = either()
            if take() != ")":
                raise ValueError(expression)
        elif item in ("0", "1"):
            value = "ZERO" if item == "0" else "ONE"
        elif item in inputs:
            value = f"v[{item!r}]"
        else:
            raise ValueError(f"{expression}: {item} is no input")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(expression)
    return result


# Two nets are the same function when their cones, cut at the same nets,
# agree for every value of the cut. The cut is widened a level at a time.
def same_function(first, second, drivers, functions, depth=8, widest=18):
    def expandable(net):
        cell = drivers.get(net)
        if cell is None:
            return None
        master, pins, output = cell
        expression = functions.get(master, {}).get(output)
        if expression is None:
            return None
        inputs = {pin: net for pin, net in pins.items() if pin != output}
        try:
            code = translate(expression, inputs)
        except ValueError:
            return None
        return code, inputs

    for level in range(1, depth + 1):
        inner = set()
        frontier = {first, second}
        for _ in range(level):
            following = set()
            for net in frontier:
                if net in inner:
                    continue
                found = expandable(net)
                if found:
                    inner.add(net)
                    following.update(found[1].values())
            frontier = following
        leaves = set()
        for net in {first, second} | inner:
            if net not in inner:
                leaves.add(net)
            else:
                leaves.update(net for net in expandable(net)[1].values() if net not in inner)
        if len(leaves) > widest:
            return False
        width = 1 << len(leaves)
        mask = (1 << width) - 1
        values = {}
        for index, leaf in enumerate(sorted(leaves)):
            block = (1 << (1 << index)) - 1
            pattern = 0
            for start in range(1 << index, width, 2 << index):
                pattern |= block << start
            values[leaf] = pattern

        def value(net):
            if net not in values:
                code, inputs = expandable(net)
                local = {pin: value(source) for pin, source in inputs.items()}
                values[net] = eval(code, {"v": local, "ZERO": 0, "ONE": mask}) & mask
            return values[net]

        if value(first) == value(second):
            return True
    return False


def token(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("merged")
    parser.add_argument("--lib", action="append", default=[],
                        help="Liberty with the cells' functions, for enables that repair restructured")
    args = parser.parse_args()
    functions = read_functions(args.lib)

    text = open(args.netlist).read()
    cells = parse(text)
    drivers = {}
    for master, pins, _ in cells.values():
        outputs = list(functions.get(master, {})) or ["Y"]
        for output in outputs:
            if pins.get(output):
                drivers[pins[output]] = (master, pins, output)

    merges = []
    restructured = 0
    for name, (master, pins, span) in cells.items():
        found = COPY.match(name.lstrip("\\"))
        if not found or not master.startswith("ICG"):
            continue
        original = "\\" + found.group(1) if name.startswith("\\") else found.group(1)
        if original not in cells:
            sys.exit(f"merge_gate_copies: FAIL, {name} has no original {original}")
        original_master, original_pins, _ = cells[original]
        if original_master != master:
            sys.exit(f"merge_gate_copies: FAIL, {name} is a {master} and {original} a {original_master}")
        for pin in ("CLK", "ENA", "SE"):
            mine = root(pins.get(pin, ""), drivers)
            theirs = root(original_pins.get(pin, ""), drivers)
            if mine[0] and mine != theirs and pin != "CLK" and \
                    same_function(pins[pin], original_pins[pin], drivers, functions):
                restructured += 1
                continue
            if not mine[0] or mine != theirs:
                sys.exit(f"merge_gate_copies: FAIL, {name} pin {pin} comes from {mine[0]}, "
                         f"its original's from {theirs[0]}")
        merges.append((span, pins["GCLK"], original_pins["GCLK"]))

    if not merges:
        print(f"merge_gate_copies: no clock gate copies in {args.netlist}")
    for span, _, _ in sorted(merges, reverse=True):
        text = text[:span[0]] + text[span[1]:]
    for _, copy_net, original_net in merges:
        declaration = re.compile(r"^[ \t]*wire[ \t]+" + re.escape(token(copy_net)) + r"[ \t]*;[ \t]*\n", re.M)
        text, count = declaration.subn("", text)
        if copy_net.startswith("\\"):
            text = text.replace(token(copy_net), token(original_net))
        else:
            text = re.sub(r"(?<![\w$\\])" + re.escape(copy_net) + r"(?![\w$])", token(original_net), text)
    open(args.merged, "w").write(text)
    print(f"merge_gate_copies: {len(merges)} clock gate copies merged into their originals, "
          f"each fed from the same clock, enable and test enable"
          + (f" ({restructured} enables restructured by repair, shown equal over their cones)" if restructured else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
