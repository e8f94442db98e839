#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DFH|DFL|ASYNC_DFF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
ENABLE_NAME = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")
RTL_GATE = re.compile(r"(u_gate|_gate\.u_icg|u_clock_gate)")
COPY = re.compile(r"_copy\d+$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]
TOP_ROWS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload)")),
    ("repeaters", re.compile(r"^(rebuffer|load_slew|max_length|split|input|output)")),
    ("hold buffers", re.compile(r"^hold")),
]
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[\[\]{}(),.:;#=])")


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text!r}") from None


# inputs

def read_report(path):
    with open(need(path)) as handle:
        try:
            figures = json.load(handle)["figures"]
            return float(figures["power_mw"]), float(figures["macro_power_mw"])
        except (ValueError, KeyError, TypeError) as error:
            raise InputError(f"{path}: no power_mw or macro_power_mw figure ({error})") from None


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number_, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number_}: expected 6 fields, got {len(fields)}")
            where = f"{path}:{number_}"
            values = [number(text, where) for text in fields[2:]]
            if fields[0] in rows:
                raise InputError(f"{where}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    trailer = 0
    for number_, line in enumerate(lines, 1):
        if trailer:
            if trailer > len(ACTIVITY_TRAILER) or line.strip() != ACTIVITY_TRAILER[trailer - 1]:
                raise InputError(f"{path}:{number_}: unparsed line: {line[:120]}")
            trailer += 1
            continue
        match = ACTIVITY_LINE.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            where = f"{path}:{number_}"
            activity[name] = (number(match.group(2), where), number(match.group(3), where))
        elif line.strip() == ACTIVITY_TRAILER[0]:
            trailer = 2
        elif line.strip():
            raise InputError(f"{path}:{number_}: unparsed line: {line[:120]}")
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


def read_liberty_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        with open(need(path)) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and cell:
                    if match.group(1) == "bus" or pin is None or "[" not in match.group(2):
                        pin = match.group(2).split("[")[0]
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin and pin not in directions[cell]:
                    directions[cell][pin] = match.group(1)
    return directions


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.ranges = {}
        self.modules = {}
        text = open(need(path)).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            self.modules[match.group(1)] = match.group(3)
        if top not in self.modules:
            raise InputError(f"{path}: no module {top}")
        for name, body in self.modules.items():
            if name != top:
                continue
            for statement in body.split(";"):
                if statement.strip():
                    self.statement(statement.strip())
        self.drivers = {}
        self.loads = defaultdict(list)

    def directions_of(self, module):
        directions = {}
        for statement in self.modules[module].split(";"):
            match = re.match(r"\s*(input|output|inout)\b(.*)", statement, re.S)
            if match:
                names = re.sub(r"\[[^\]]*\]", "", match.group(2)).replace(",", " ").split()
                for name in names:
                    directions[name] = match.group(1)
        return directions

    def tokens(self, text):
        position, found = 0, []
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                if text[position:].strip() == "":
                    break
                raise InputError(f"{self.path}: unparsed text near {text[position:position + 80]!r}")
            token = match.group(1)
            found.append(token[1:] if token.startswith("\\") else token)
            position = match.end()
        return found

    def statement(self, statement):
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            tokens = self.tokens(statement)[1:]
            width = None
            if tokens[:1] == ["["]:
                width = (int(tokens[1]), int(tokens[3]))
                tokens = tokens[5:]
            for name in [token for token in tokens if token != ","]:
                if width:
                    self.ranges[name] = width
                if keyword != "wire":
                    self.ports[name] = keyword
            return
        if keyword == "assign":
            raise InputError(f"{self.path}: assign statements are not handled: {statement[:80]}")
        tokens = self.tokens(statement)
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise InputError(f"{self.path}: unparsed statement {statement[:120]!r}")
        cell, name = tokens[0], tokens[1]
        pins = {}
        body = tokens[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise InputError(f"{self.path}: unparsed connection in {name}: {' '.join(body[index:index + 6])}")
            pin = body[index + 1]
            depth, end = 1, index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            pins[pin] = self.nets(body[index + 3:end - 1], name)
            index = end
        self.cells[name] = (cell, pins)

    def nets(self, tokens, where):
        nets, index = [], 0
        tokens = [token for token in tokens if token not in "{},"]
        while index < len(tokens):
            token = tokens[index]
            if "'" in token:
                nets.append(None)
                index += 1
            elif tokens[index + 1:index + 2] == ["["]:
                nets.append(f"{token}[{tokens[index + 2]}]")
                index += 4
            elif token in self.ranges:
                high, low = self.ranges[token]
                step = -1 if high >= low else 1
                nets.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
                index += 1
            else:
                nets.append(token)
                index += 1
        return nets

    def connect(self, macro_directions):
        for name, direction in self.ports.items():
            bits = [name]
            if name in self.ranges:
                high, low = self.ranges[name]
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                if direction == "input":
                    self.drivers[bit] = ("port", name)
                else:
                    self.loads[bit].append(("port", name))
        for name, (cell, pins) in self.cells.items():
            standard = "_ASAP7_" in cell
            for pin, nets in pins.items():
                if standard:
                    output = pin in OUTPUT_PINS
                else:
                    direction = macro_directions.get(cell, {}).get(pin)
                    if direction is None:
                        raise InputError(f"{self.path}: no direction for pin {pin} of {cell} ({name})")
                    output = direction == "output"
                for net in nets:
                    if net is None:
                        continue
                    if output:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))


# analysis

def base(cell):
    return cell.split("_ASAP7")[0]


def unit_of(instance):
    if "." in instance:
        return instance.split(".", 1)[0]
    for row, pattern in TOP_ROWS:
        if pattern.match(instance):
            return f"({row})"
    return "(rest of top)"


def rate(activity, key, path):
    if key not in activity:
        raise InputError(f"{path}: no activity for {key}")
    return activity[key]


class Level:
    def __init__(self, netlist, activity, activity_path):
        self.netlist = netlist
        self.activity = activity
        self.activity_path = activity_path
        self.clock_memo = {}

    # root port and nearest clock gate of a clock net
    def clock_root(self, net):
        chain = []
        root = gate = None
        while True:
            if net in self.clock_memo:
                root, gate = self.clock_memo[net]
                break
            driver = self.netlist.drivers.get(net)
            if driver is None:
                chain.append((net, None))
                break
            name, pin = driver
            if name == "port":
                chain.append((net, None))
                root = pin
                break
            cell = base(self.netlist.cells[name][0])
            pins = self.netlist.cells[name][1]
            if GATE_CELL.match(cell):
                chain.append((net, name))
                net = pins["CLK"][0]
            elif BUFFER.match(cell):
                chain.append((net, None))
                net = pins["A"][0]
            else:
                chain.append((net, None))
                break
        for seen, through in reversed(chain):
            gate = through or gate
            self.clock_memo[seen] = (root, gate)
        return root, gate

    def hold_mux(self, flop):
        cell, pins = self.netlist.cells[flop]
        outputs = set(pins.get("QN", []) + pins.get("Q", [])) - {None}
        feedback = set(outputs)
        for net in outputs:
            for name, pin in self.netlist.loads.get(net, []):
                if name != "port" and BUFFER.match(base(self.netlist.cells[name][0])) and pin == "A":
                    feedback.update(self.netlist.cells[name][1].get("Y", []))
        data = pins.get("D", [None])[0]
        driver = self.netlist.drivers.get(data)
        if driver is None or driver[0] == "port":
            return None
        mux = driver[0]
        mux_cell, mux_pins = self.netlist.cells[mux]
        family = re.match(r"^(AOI|OAI|AO|OA)(\d+)", base(mux_cell))
        if not family:
            return None
        hits = [pin for pin, nets in mux_pins.items() if pin not in OUTPUT_PINS and nets[0] in feedback]
        if len(hits) != 1:
            return None
        group = [pin for pin in mux_pins if pin not in OUTPUT_PINS and pin[0] == hits[0][0]]
        if len(group) != 2:
            return None
        partner = [pin for pin in group if pin != hits[0]][0]
        duty = rate(self.activity, f"{mux}.{partner}", self.activity_path)[1]
        load = 1.0 - duty if family.group(1).startswith("AO") else duty
        return mux, load

    def unread(self, flop, mux):
        cell, pins = self.netlist.cells[flop]
        pending = [net for net in pins.get("QN", []) + pins.get("Q", []) if net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.netlist.loads.get(net, []):
                if name == "port":
                    return False
                if name == mux or pin == "SI":
                    continue
                load_cell, load_pins = self.netlist.cells[name]
                if BUFFER.match(base(load_cell)):
                    pending.extend(load_pins.get("Y", []))
                    continue
                return False
        return True


def analyse(args):
    signoff = args.signoff
    power_mw, macro_mw = read_report(os.path.join(signoff, "report.json"))
    instances = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    activity_path = os.path.join(signoff, "activity", "activity.tcl")
    activity = read_activity(activity_path)
    netlist = Netlist(args.netlist, args.level)
    libraries = sorted(
        os.path.join(signoff, "power", name)
        for name in os.listdir(os.path.join(signoff, "power"))
        if re.match(r"macro\d+\.lib$", name)
    )
    netlist.connect(read_liberty_pins(libraries))
    level = Level(netlist, activity, activity_path)

    for name, (cell, _) in instances.items():
        if PHYSICAL.match(base(cell)):
            continue
        if name not in netlist.cells:
            raise InputError(f"{args.netlist}: instance {name} of instances.tsv is not in the netlist")
        if netlist.cells[name][0] != cell:
            raise InputError(f"{args.netlist}: {name} is {netlist.cells[name][0]}, instances.tsv says {cell}")

    clock_rates = {}

    def clock_rate(port):
        if port not in clock_rates:
            clock_rates[port] = rate(activity, port, activity_path)[0]
            if clock_rates[port] <= 0:
                raise InputError(f"{activity_path}: clock {port} does not toggle")
        return clock_rates[port]

    units = defaultdict(lambda: defaultdict(float))
    gates = defaultdict(lambda: {"sinks": 0, "weighted": 0.0, "copies": 0, "unit": ""})
    gate_shares = {}
    enables = defaultdict(lambda: [0, 0])
    macros_mw = 0.0
    for name, (cell, total_w) in instances.items():
        short = base(cell)
        unit = unit_of(name)
        row = units[unit]
        power = total_w * 1e3
        if "_ASAP7_" not in cell:
            row["macro"] += power
            macros_mw += power
            continue
        if PHYSICAL.match(short):
            row["physical"] += power
            continue
        row["cells"] += 1
        if SEQUENTIAL.match(short):
            row["sequential"] += power
        elif GATE_CELL.match(short):
            row["gates"] += power
            root, _ = level.clock_root(netlist.cells[name][1]["CLK"][0])
            if root is None:
                raise InputError(f"{args.netlist}: clock gate {name} has no clock port behind it")
            opened = rate(activity, f"{name}.GCLK", activity_path)[0] / clock_rate(root)
            gate_shares[name] = opened
            original = COPY.sub("", name)
            gates[original]["copies"] += 1
            gates[original]["unit"] = unit
        elif BUFFER.match(short):
            row["buffers"] += power
        else:
            row["combinational"] += power

    for name, (cell, pins) in netlist.cells.items():
        if not SEQUENTIAL.match(base(cell)):
            continue
        if name not in instances:
            raise InputError(f"{args.netlist}: flop {name} is missing from instances.tsv")
        unit = unit_of(name)
        row = units[unit]
        clock_net = pins["CLK"][0]
        root, gate = level.clock_root(clock_net)
        if root is None:
            raise InputError(f"{args.netlist}: flop {name} has no clock port behind it")
        share = rate(activity, f"{name}.CLK", activity_path)[0] / clock_rate(root)
        mux = level.hold_mux(name)
        if mux:
            share *= mux[1]
            row["muxed"] += 1
        row["flops"] += 1
        row["load"] += share
        if level.unread(name, mux[0] if mux else None):
            row["unread"] += 1
        if gate is None:
            row["ungated"] += 1
            if ENABLE_NAME.search(name):
                enables[unit][0] += 1
                enables[unit][1] += 1 if mux else 0
        else:
            if gate not in gate_shares:
                raise InputError(f"{args.netlist}: clock gate {gate} is missing from instances.tsv")
            original = COPY.sub("", gate)
            gates[original]["sinks"] += 1
            gates[original]["weighted"] += gate_shares[gate]

    return power_mw, macro_mw, macros_mw, instances, units, gates, enables, level


def repeater_roots(level, instances):
    netlist = level.netlist
    roots = defaultdict(lambda: [0, 0.0])
    for name, (cell, total_w) in instances.items():
        if unit_of(name) != "(repeaters)":
            continue
        net = netlist.cells[name][1].get("A", [None])[0]
        for _ in range(1000):
            driver = netlist.drivers.get(net)
            if driver is None:
                raise InputError(f"{netlist.path}: net {net} behind repeater {name} has no driver")
            if driver[0] == "port":
                label = f"port {driver[1]}"
                break
            driver_cell, driver_pins = netlist.cells[driver[0]]
            if BUFFER.match(base(driver_cell)):
                net = driver_pins["A"][0]
                continue
            if "_ASAP7_" not in driver_cell:
                stem = driver[1]
            elif SEQUENTIAL.match(base(driver_cell)):
                stem = re.sub(r"(\[\d+\])?\$_.*$", "", driver[0]).split(".")[-1]
            else:
                stem = "logic"
            owner = unit_of(driver[0]) if "." in driver[0] or "_ASAP7_" in driver_cell else driver[0]
            label = f"{owner} {stem}"
            break
        else:
            raise InputError(f"{netlist.path}: buffer chain behind {name} does not end")
        roots[label][0] += 1
        roots[label][1] += total_w * 1e3
    return roots


# report

def table(headings, rows):
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    lines = []
    for row in [headings] + rows:
        cells = [str(value).ljust(width) if index == 0 else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def report(args, result):
    power_mw, macro_mw, macros_mw, instances, units, gates, enables, level = result
    listed_mw = sum(total for _, total in instances.values()) * 1e3
    logic_mw = listed_mw - macros_mw
    out = []
    out.append(f"{args.level}: power {power_mw:.2f} mW, macros {macro_mw:.2f} mW, logic {power_mw - macro_mw:.2f} mW "
               f"(instances.tsv: {logic_mw:.2f} mW of own cells, {macros_mw:.2f} mW of memories)")
    if abs(power_mw - listed_mw) > 0.005:
        out.append(f"power not listed by instance in instances.tsv: {power_mw - listed_mw:.2f} mW")
    out.append("")

    headings = ["unit", "cells", "flops", "seq mW", "icg mW", "comb mW", "buf mW", "total mW", "share",
                "load", "ungated", "muxed", "unread"]
    rows = []
    totals = defaultdict(float)
    for unit in sorted(units, key=lambda key: -sum(units[key][field] for field in
                                                 ("sequential", "gates", "combinational", "buffers"))):
        row = units[unit]
        logic = sum(row[field] for field in ("sequential", "gates", "combinational", "buffers"))
        if row["cells"] == 0:
            continue
        for field, value in row.items():
            totals[field] += value
        load = f"{row['load'] / row['flops']:.3f}" if row["flops"] else "-"
        rows.append([unit, int(row["cells"]), int(row["flops"]), f"{row['sequential']:.2f}", f"{row['gates']:.2f}",
                     f"{row['combinational']:.2f}", f"{row['buffers']:.2f}", f"{logic:.2f}",
                     f"{logic / logic_mw:.1%}", load, int(row["ungated"]), int(row["muxed"]), int(row["unread"])])
    logic = sum(totals[field] for field in ("sequential", "gates", "combinational", "buffers"))
    rows.append(["all", int(totals["cells"]), int(totals["flops"]), f"{totals['sequential']:.2f}",
                 f"{totals['gates']:.2f}", f"{totals['combinational']:.2f}", f"{totals['buffers']:.2f}",
                 f"{logic:.2f}", f"{logic / logic_mw:.1%}",
                 f"{totals['load'] / totals['flops']:.3f}" if totals["flops"] else "-",
                 int(totals["ungated"]), int(totals["muxed"]), int(totals["unread"])])
    out.append("Power and register load by unit")
    out.append(table(headings, rows))
    out.append("")
    out.append("Power is at TT from instances.tsv, fill, decap and tap cells left out. Load is the flop-weighted")
    out.append("mean share of cycles in which a flop loads: its CLK pin's transitions against its clock port's,")
    out.append("times the select share of its hold mux where one is found (muxed), assuming the two independent.")
    out.append("Other flops count every clocked cycle as a load. Ungated flops have no clock gate on their clock")
    out.append("path, and unread flops drive only scan inputs and their own hold mux.")
    out.append("")

    if any(unit == "(repeaters)" for unit in units):
        roots = repeater_roots(level, instances)
        rows = []
        shown = sorted(roots.items(), key=lambda item: -item[1][1])
        rest = [0, 0.0]
        for label, (count, power) in shown:
            if power >= args.repeater_floor or len(rows) < 10:
                rows.append([label, count, f"{power:.2f}"])
            else:
                rest[0] += count
                rest[1] += power
        if rest[0]:
            rows.append([f"{len(shown) - len(rows)} other drivers", rest[0], f"{rest[1]:.2f}"])
        rows.append(["all", sum(count for count, _ in roots.values()),
                     f"{sum(power for _, power in roots.values()):.2f}"])
        out.append("Repeaters by root driver (first driver behind buffers and inverters)")
        out.append(table(["root driver", "cells", "mW"], rows))
        out.append("")

    rows = []
    for name in sorted(gates, key=lambda key: (gates[key]["unit"], key)):
        gate = gates[name]
        if not RTL_GATE.search(name):
            continue
        opened = f"{gate['weighted'] / gate['sinks']:.3f}" if gate["sinks"] else "-"
        rows.append([name, gate["copies"], gate["sinks"], opened])
    out.append("RTL clock gates (copies merged, open share weighted by sinks)")
    out.append(table(["gate", "copies", "sinks", "open"], rows) if rows else "none")
    others = [name for name in gates if not RTL_GATE.search(name)]
    if others:
        out.append(f"other clock gates: {len(others)} ({', '.join(sorted(others)[:5])})")
    out.append("")

    rows = [[unit, count, muxed] for unit, (count, muxed) in sorted(enables.items())]
    rows.append(["all", sum(count for count, _ in enables.values()), sum(muxed for _, muxed in enables.values())])
    out.append("Enable flops ($_DFFE_ and $_SDFFE_ style) on an ungated clock")
    out.append(table(["unit", "flops", "muxed"], rows))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="sign-off power and register activity by unit")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off folder of the level (build/signoff/L-final)")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--out", help="write the tables here as well")
    parser.add_argument("--repeater-floor", type=float, default=0.1, help="mW below which root drivers are grouped")
    args = parser.parse_args()
    try:
        text = report(args, analyse(args))
    except InputError as error:
        print(f"power_units: {args.level}: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
