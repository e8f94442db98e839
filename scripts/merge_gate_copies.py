#!/usr/bin/env python3
import argparse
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
        master, pins = cell
        if master.startswith("BUF") and "A" in pins:
            net = pins["A"]
        elif master.startswith("INV") and "A" in pins:
            net, inverted = pins["A"], not inverted
        else:
            break
    return net, inverted


def token(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("merged")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = parse(text)
    drivers = {}
    for master, pins, _ in cells.values():
        output = pins.get("Y")
        if output:
            drivers[output] = (master, pins)

    merges = []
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
          f"each fed from the same clock, enable and test enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
