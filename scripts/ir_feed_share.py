#!/usr/bin/env python3
import argparse
import csv
import os
import re
import statistics
import sys

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ORIENTATIONS = {"N", "FN", "S", "FS"}


class FeedError(Exception):
    pass


def statements(path, section):
    inside = False
    text = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["UNITS"] and words[1:3] == ["DISTANCE", "MICRONS"]:
                    yield "UNITS", int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    yield "DIEAREA", line
                elif words[:1] == [section]:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            text += line
            if ";" in line:
                yield section, text
                text = ""
    raise FeedError(f"{path}: no {section} section")


def point(text, path):
    found = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
    if not found:
        raise FeedError(f"{path}: no placement in '{' '.join(text.split())[:80]}'")
    return int(found.group(1)), int(found.group(2)), found.group(3)


# partition instances in the top
def read_instances(path, master):
    units = None
    instances = {}
    for kind, text in statements(path, "COMPONENTS"):
        if kind == "UNITS":
            units = text
        elif kind == "COMPONENTS":
            words = text.split()
            if words[:1] == ["-"] and len(words) > 2 and words[2] == master:
                instances[words[1]] = point(text, path)
    if units is None:
        raise FeedError(f"{path}: no UNITS DISTANCE MICRONS")
    if not instances:
        raise FeedError(f"{path}: no instance of {master}")
    return units, instances


# partition outline and supply pin shapes
def read_partition(path, rails):
    units = None
    outline = None
    pins = {}
    for kind, text in statements(path, "PINS"):
        if kind == "UNITS":
            units = text
        elif kind == "DIEAREA":
            corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
            outline = (max(x for x, _ in corners), max(y for _, y in corners))
        elif kind == "PINS":
            words = text.split()
            if words[:1] != ["-"] or words[1] not in rails:
                continue
            use = re.search(r"\+\s*USE\s+(\w+)", text)
            if not use or use.group(1) not in ("POWER", "GROUND"):
                raise FeedError(f"{path}: pin {words[1]} is not a POWER or GROUND pin")
            shapes = []
            for port in re.split(r"\+\s*PORT\b", text):
                boxes = re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                if not boxes:
                    continue
                x, y, orient = point(port, path)
                if orient != "N":
                    raise FeedError(f"{path}: pin {words[1]} placed {orient}, only N is read")
                for layer, x0, y0, x1, y1 in boxes:
                    shapes.append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
            pins[words[1]] = (use.group(1), shapes)
    if units is None or outline is None:
        raise FeedError(f"{path}: no UNITS or DIEAREA")
    for rail in rails:
        if rail not in pins or not pins[rail][1]:
            raise FeedError(f"{path}: no shapes for supply pin {rail}")
    return units, outline, pins


def place(box, origin, orient, outline):
    x0, y0, x1, y1 = box
    width, height = outline
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1


# supply voltage and partition power from the solver script
def read_solver(path, names):
    if not os.path.isfile(path):
        raise FeedError(f"{path}: missing")
    volts = None
    watts = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("set ::so::volts "):
                volts = float(line.split('"')[1])
            elif line.startswith("set ::so::watts "):
                watts = dict(re.findall(r'"([^"]+)" "([^"]+)"', line))
    if volts is None or watts is None:
        raise FeedError(f"{path}: no ::so::volts or ::so::watts")
    power = {}
    for name in names:
        if name not in watts:
            raise FeedError(f"{path}: no power set for {name}")
        power[name] = float(watts[name])
    return volts, power


def open_table(path, columns):
    if not os.path.isfile(path):
        raise FeedError(f"{path}: missing")
    handle = open(path, newline="")
    reader = csv.reader(handle)
    header = [name.strip() for name in next(reader, [])]
    for name in columns:
        if name not in header:
            handle.close()
            raise FeedError(f"{path}: no column {name} in the header")
    return handle, reader, [header.index(name) for name in columns], len(header)


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise FeedError(f"{path}:{line}: cannot read '{text}' as a number") from None


# strap segments and stacks from the current file
def read_segments(path, units, straps):
    layers = {layer for layer, _ in straps}
    segments = {strap: {} for group in straps.values() for strap in group}
    stacks = {strap: {} for group in straps.values() for strap in group}
    handle, reader, columns, width = open_table(path, CURRENT_COLUMNS)
    with handle:
        for line, row in enumerate(reader, start=2):
            if len(row) != width:
                raise FeedError(f"{path}:{line}: {len(row)} fields, the header has {width}")
            layer0, x0, y0, layer1, x1, y1, current = (row[index] for index in columns)
            x0, y0, x1, y1, current = (number(text, path, line) for text in (x0, y0, x1, y1, current))
            if layer0 not in layers and layer1 not in layers:
                continue
            node0 = (layer0, round(x0 * units), round(y0 * units))
            node1 = (layer1, round(x1 * units), round(y1 * units))
            strap0 = on_strap(node0, straps)
            strap1 = on_strap(node1, straps)
            if strap0 is None and strap1 is None:
                continue
            if layer0 == layer1:
                if strap0 != strap1 or node0[1] != node1[1]:
                    raise FeedError(f"{path}:{line}: a {layer0} segment leaves the strap at x = {x0:.3f}")
                low, high = sorted((node0[2], node1[2]))
                segments[strap0][(low, high)] = current
            else:
                strap, node = (strap0, node0) if strap0 is not None else (strap1, node1)
                stacks[strap][node[2]] = stacks[strap].get(node[2], 0.0) + current
    return segments, stacks


def on_strap(node, straps):
    for strap in straps.get((node[0], node[1]), ()):
        if strap[3] <= node[2] <= strap[4]:
            return strap
    return None


# The current file gives magnitudes only, so directions are worked out along
# each strap. Both segments at the midpoint are taken to carry the feed (the
# total is held to the instance power below). Walking outwards, a stack either
# adds to the flow or takes from it, and the next segment tells which.
def resolve(strap, segments, stacks, units, path):
    name, rail, x, low, high = strap
    where = f"{path}: {name} {rail} strap at x = {x / units:.3f}"
    middle = (low + high) // 2
    nodes = sorted({y for pair in segments for y in pair} | set(stacks))
    if middle not in nodes:
        raise FeedError(f"{where}: no node at the strap's midpoint y = {middle / units:.3f}")
    if middle in stacks:
        raise FeedError(f"{where}: a stack stands on the midpoint")
    index = nodes.index(middle)
    feed = 0.0
    signed = {}
    for step in (-1, 1):
        pairs = [tuple(sorted((nodes[k], nodes[k + step]))) for k in range(index, len(nodes) - 1 if step > 0 else 0, step)]
        for pair in pairs:
            if pair not in segments:
                raise FeedError(f"{where}: no segment between y = {pair[0] / units:.3f} and {pair[1] / units:.3f}")
        if not pairs:
            continue
        flow = segments[pairs[0]]
        feed += flow
        residual_limit = 0.01 * flow + 1e-7
        for k, pair in enumerate(pairs):
            node = pair[0] if step < 0 else pair[1]
            stack = stacks.get(node, 0.0)
            outer = segments[pairs[k + 1]] if k + 1 < len(pairs) else 0.0
            down = abs(abs(flow - stack) - outer)
            up = abs(abs(flow + stack) - outer)
            share = stack if down <= up else -stack
            if node in stacks:
                signed[node] = share
            flow -= share
        if abs(flow) > residual_limit:
            raise FeedError(f"{where}: {flow * 1e6:.1f} uA left past the strap's end, directions unresolved")
    return feed, signed


def percent(part, whole):
    return 100.0 * part / whole


def analyse_rail(args, rail, units, instances, outline, pins, names):
    use, shapes = pins[rail]
    volts, power = read_solver(os.path.join(args.ir, f"{rail}.tcl"), names)
    tag = f"ir_feed_share {rail}"

    straps = {}
    pin_centres = {}
    for name, (x, y, orient) in instances.items():
        if orient not in ORIENTATIONS:
            raise FeedError(f"{args.top_def}: {name} placed {orient}, which is not read")
        centres = []
        for layer, *box in shapes:
            x0, y0, x1, y1 = place(box, (x, y), orient, outline)
            if x1 - x0 >= y1 - y0:
                raise FeedError(f"{args.partition_def}: {rail} shape on {layer} is not a vertical strap")
            centre = (x0 + x1) // 2
            straps.setdefault((layer, centre), []).append((name, rail, centre, y0, y1))
            centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
        pin_centres[name] = (sum(c[0] for c in centres) / len(centres) / units,
                             sum(c[1] for c in centres) / len(centres) / units)

    current_path = os.path.join(args.ir, f"{rail}.current.csv")
    segments, stacks = read_segments(current_path, units, straps)

    nodes = read_nodes(os.path.join(args.ir, f"{rail}.voltage.csv"), use, volts)
    partition_nodes = {}
    for name in names:
        found = [node for node in nodes if node[0] == name]
        if len(found) != 1:
            raise FeedError(f"{rail}.voltage.csv: {len(found)} nodes for {name} {rail}, expected 1")
        partition_nodes[name] = found[0]

    for name in names:
        own_straps = [strap for group in straps.values() for strap in group if strap[0] == name]
        feed = 0.0
        signed = {}
        for strap in own_straps:
            strap_feed, strap_signed = resolve(strap, segments[strap], stacks[strap], units, current_path)
            feed += strap_feed
            for y, current in strap_signed.items():
                signed[(strap[2], y)] = current
        if feed <= 0.0 or not signed:
            raise FeedError(f"{current_path}: no current found on the {rail} straps of {name}")
        expected = power[name] / volts
        if abs(feed - expected) > 0.005 * expected:
            raise FeedError(f"{current_path}: {feed * 1e3:.2f} mA enters {name} at its strap midpoints, "
                            f"but {power[name] * 1e3:.2f} mW at {volts} V is {expected * 1e3:.2f} mA")

        centre = (own_straps[0][3] + own_straps[0][4]) / 2
        rows = sorted({y for _, y in signed}, key=lambda y: abs(y - centre))
        nearest = rows[0]

        row_current = sum(current for (_, y), current in signed.items() if y == nearest)
        rows6, band6 = band(signed, rows, centre, 6.0 * units)
        rows12, band12 = band(signed, rows, centre, 12.0 * units)
        magnitudes = [abs(current) for current in signed.values()]
        against = [current for current in signed.values() if current < 0]
        node = partition_nodes[name]

        print(f"{tag} {name}: {feed * 1e3:.2f} mA ({power[name] * 1e3:.2f} mW at {volts} V) enters at the "
              f"midpoints of {len(own_straps)} {shapes[0][0]} pin shapes, y = {centre / units:.3f}")
        print(f"{tag} {name}: {len(signed)} stacks in {len(rows)} rows; nearest row y = {nearest / units:.3f} "
              f"({count_row(signed, nearest)} stacks) {percent(row_current, feed):.1f}%, "
              f"within 6 um ({rows6} rows) {percent(band6, feed):.1f}%, within 12 um ({rows12} rows) {percent(band12, feed):.1f}%")
        print(f"{tag} {name}: median stack {statistics.median(magnitudes) * 1e6:.1f} uA, "
              f"even share {feed / len(signed) * 1e6:.1f} uA; sum over stacks {sum(magnitudes) * 1e3:.2f} mA, "
              f"{len(against)} stacks against the feed carry {-sum(against) * 1e3:.2f} mA of the top's current")
        print(f"{tag} {name}: node {node[2]:.3f}, {node[3]:.3f} (pin shapes' average "
              f"{pin_centres[name][0]:.3f}, {pin_centres[name][1]:.3f}), drop {node[4] * 1e3:.2f} mV "
              f"({percent(node[4], volts):.2f}%)")

    above = sorted((node for node in nodes if percent(node[4], volts) > args.limit_pct), key=lambda node: -node[4])
    listed = ", ".join(f"{node[0]} {percent(node[4], volts):.2f}%" for node in above[:args.listed])
    more = f" and {len(above) - args.listed} more" if len(above) > args.listed else ""
    print(f"{tag}: {len(above)} of {len(nodes)} nodes above {args.limit_pct}%" + (f": {listed}{more}" if above else ""))
    own = [node for node in nodes if node[0] not in names]
    if not own:
        raise FeedError(f"{rail}.voltage.csv: no node outside the partitions")
    worst = max(own, key=lambda node: node[4])
    print(f"{tag}: worst own-cell node {worst[0]} at {worst[2]:.3f}, {worst[3]:.3f}, drop {worst[4] * 1e3:.2f} mV "
          f"({percent(worst[4], volts):.2f}%)")


def band(signed, rows, centre, limit):
    chosen = {y for y in rows if abs(y - centre) <= limit}
    return len(chosen), sum(current for (_, y), current in signed.items() if y in chosen)


def count_row(signed, row):
    return sum(1 for _, y in signed if y == row)


# drop at every terminal of the voltage file
def read_nodes(path, use, volts):
    nodes = []
    handle, reader, columns, width = open_table(path, VOLTAGE_COLUMNS)
    with handle:
        for line, row in enumerate(reader, start=2):
            if len(row) != width:
                raise FeedError(f"{path}:{line}: {len(row)} fields, the header has {width}")
            instance, terminal, _, x, y, voltage = (row[index] for index in columns)
            x, y, voltage = (number(text, path, line) for text in (x, y, voltage))
            drop = volts - voltage if use == "POWER" else voltage
            nodes.append((instance, terminal, x, y, drop))
    if not nodes:
        raise FeedError(f"{path}: no nodes")
    return nodes


def main():
    parser = argparse.ArgumentParser(description="Where the sign-off IR solver feeds each partition's current into the top.")
    parser.add_argument("ir", help="the sign-off run's ir folder")
    parser.add_argument("top_def", help="the top's final DEF")
    parser.add_argument("--partition-def", help="the partition's final DEF (default: beside the top's build folder)")
    parser.add_argument("--master", default="srsf_ru")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--listed", type=int, default=10)
    args = parser.parse_args()
    if args.partition_def is None:
        args.partition_def = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.top_def))),
                                          args.master, "final.def")

    try:
        for path in (args.top_def, args.partition_def):
            if not os.path.isfile(path):
                raise FeedError(f"{path}: missing")
        units, instances = read_instances(args.top_def, args.master)
        partition_units, outline, pins = read_partition(args.partition_def, args.rails)
        if partition_units != units:
            raise FeedError(f"DEF units differ: {units} in the top, {partition_units} in the partition")
        names = sorted(instances)
        for rail in args.rails:
            analyse_rail(args, rail, units, instances, outline, pins, names)
    except (FeedError, OSError) as error:
        print(f"ir_feed_share: FAIL. {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
