#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failure(Exception):
    pass


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "pin_layers": {}}
    section = None
    text = re.sub(r"^\s*(END\s+\w+)\s*$", r"\1 ;", open(path).read(), flags=re.M)
    statements = re.split(r";\s*\n", text)
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head == "UNITS":
            design["dbu"] = int(words[3])
        elif head == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", statement)]
            design["die"] = numbers[:4]
        elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
            section = head
            words = words[2:]
            if not words:
                continue
            statement = " ".join(words)
            head = words[0]
        elif head == "END":
            section = None
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            place = None
            if match:
                place = (int(match.group(2)), int(match.group(3)), match.group(4), match.group(1))
            design["components"][name] = (master, place)
        elif section == "PINS":
            name = unescape(words[1])
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
            match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            design["pins"][name] = {
                "layers": layers,
                "place": (int(match.group(2)), int(match.group(3))) if match else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            name = unescape(words[1])
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][name] = [(unescape(inst), pin) for inst, pin in pairs]
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
                design["pin_layers"].setdefault("special", set()).add(layer)
    if "die" not in design or not design["components"]:
        raise Failure(f"{path}: no die area or no components")
    return design


def box_of(design, sizes, name):
    master, place = design["components"][name]
    if master not in sizes:
        raise Failure(f"no LEF size for {master} ({name})")
    if place is None:
        raise Failure(f"{name} is not placed")
    dbu = design["dbu"]
    width, height = sizes[master]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    # in database units, so that abutting boxes (the macro pairs) touch
    # exactly rather than overlap by a rounding error
    x, y = place[0], place[1]
    right, top = x + round(width * dbu), y + round(height * dbu)
    return (x / dbu, y / dbu, right / dbu, top / dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def numbers(text, count):
    values = [float(value) for value in text.split()]
    if len(values) != count:
        raise Failure(f"expected {count} numbers in '{text}'")
    return values


class Checker:
    def __init__(self, args):
        self.args = args
        self.config = read_config(args.config)
        self.sizes = read_lef_sizes(args.lef)
        self.design = read_def(args.def_file)
        self.dbu = self.design["dbu"]
        self.failures = 0
        self.rows = []

    def result(self, check, ok, detail):
        self.rows.append((check, "pass" if ok else "FAIL", detail))
        if not ok:
            self.failures += 1

    def setting(self, name):
        if name not in self.config:
            raise Failure(f"{self.args.config} does not set {name}")
        return self.config[name]

    def outline(self):
        die = [value / self.dbu for value in self.design["die"]]
        wanted = numbers(self.setting("DIE_AREA"), 4)
        ok = all(abs(a - b) < 0.002 for a, b in zip(die, wanted))
        self.result("outline", ok, f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, config {self.setting('DIE_AREA')}")
        self.core = numbers(self.setting("CORE_AREA"), 4)
        self.die = die
        return die

    def macros(self):
        if not hasattr(self, "macro_names"):
            self.macro_names = {name for name, entry in self.design["components"].items()
                                if entry[0].startswith("fakeram") or entry[0].startswith("srsf_")}
        return self.macro_names

    def utilization(self):
        core = self.core
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cells = 0.0
        macro_area = 0.0
        for name, (master, place) in self.design["components"].items():
            if master not in self.sizes:
                raise Failure(f"no LEF size for {master}")
            width, height = self.sizes[master]
            if name in self.macros():
                macro_area += width * height
            elif not PHYSICAL.match(master):
                cells += width * height
        free = core_area - macro_area
        placed = cells / free
        self.result("utilization placed", placed <= self.args.max_utilization,
                    f"cells {cells:.0f} um2 over {free:.0f} um2 beside the macros = {100 * placed:.1f}%, "
                    f"limit {100 * self.args.max_utilization:.0f}%; with macros {100 * (cells + macro_area) / core_area:.1f}% of the core")
        if self.args.counts:
            counts = dict(line.rstrip("\n").split("\t")[:2] for line in open(self.args.counts) if "\t" in line)
            if "cell_area_with_scan_um2" not in counts:
                raise Failure(f"{self.args.counts} has no cell_area_with_scan_um2")
            synthesized = float(counts["cell_area_with_scan_um2"])
            start = (synthesized + self.args.old_macro_area) / core_area
            ok = abs(start - self.args.start_utilization) <= 0.01
            self.result("utilization start", ok,
                        f"({synthesized:.0f} + {self.args.old_macro_area:.0f}) / {core_area:.0f} = {100 * start:.1f}%, "
                        f"target {100 * self.args.start_utilization:.0f}%")

    def keep_outs(self):
        halo_x = float(self.setting("MACRO_ROWS_HALO_X"))
        halo_y = float(self.setting("MACRO_ROWS_HALO_Y"))
        boxes = {name: box_of(self.design, self.sizes, name) for name in self.macros()}
        names = sorted(boxes)
        clash = []
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                if overlaps(boxes[first], boxes[second]):
                    clash.append(f"{first} and {second}")
        self.result("macros apart", not clash, "; ".join(clash[:3]) or f"{len(names)} macros, no overlap")
        intruders = []
        grown = {name: (box[0] - halo_x + 0.001, box[1] - halo_y + 0.001, box[2] + halo_x - 0.001, box[3] + halo_y - 0.001)
                 for name, box in boxes.items()}
        for name, (master, place) in self.design["components"].items():
            if name in boxes or PHYSICAL.match(master):
                continue
            box = box_of(self.design, self.sizes, name)
            for macro, keep_out in grown.items():
                if overlaps(box, keep_out):
                    intruders.append(f"{name} at {macro}")
                    break
        self.result("keep-outs", not intruders,
                    f"{len(intruders)} cells inside the {halo_x} x {halo_y} um halos" +
                    (f", such as {intruders[0]}" if intruders else ""))
        return boxes

    def side_of(self, pin):
        place = self.design["pins"][pin]["place"]
        if place is None:
            return None
        x, y = place[0] / self.dbu, place[1] / self.dbu
        die = self.die
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(gaps, key=gaps.get), x, y

    def pin_sides(self, rules):
        wrong = []
        signal = [pin for pin, data in self.design["pins"].items() if data["use"] not in ("POWER", "GROUND")]
        for pin in signal:
            side = self.side_of(pin)
            if side is None:
                wrong.append(f"{pin} unplaced")
                continue
            wanted = None
            for pattern, edge in rules:
                if re.match(pattern, pin):
                    wanted = edge
                    break
            if wanted is None:
                wrong.append(f"{pin} has no rule")
            elif side[0] != wanted:
                wrong.append(f"{pin} on {side[0]}, wanted {wanted}")
        self.result("pin sides", not wrong, f"{len(signal)} pins" + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))

    def layers(self):
        top = self.setting("MAX_ROUTING_LAYER")
        bottom = self.setting("MIN_ROUTING_LAYER")
        limit = LAYERS.index(self.args.top_layer)
        ok = LAYERS.index(top) <= limit and LAYERS.index(bottom) >= 1
        self.result("routing layers", ok, f"signals {bottom} to {top}, limit {self.args.top_layer}")
        pins = [self.setting(name) for name in ("IO_PLACER_H", "IO_PLACER_V")]
        high = [pin for pin, data in self.design["pins"].items()
                if data["use"] not in ("POWER", "GROUND") and any(LAYERS.index(layer) > limit for layer in data["layers"])]
        self.result("pin layers", not high and all(LAYERS.index(layer) <= limit for layer in pins),
                    f"pins on {' '.join(pins)}" + (f"; {len(high)} above {self.args.top_layer}" if high else ""))
        supply = set()
        for pin, data in self.design["pins"].items():
            if data["use"] in ("POWER", "GROUND"):
                supply.update(data["layers"])
        supply.update(self.design["pin_layers"].get("special", set()))
        high = sorted(layer for layer in supply if LAYERS.index(layer) > LAYERS.index(self.args.top_supply_layer))
        self.result("supply layers", not high and bool(supply),
                    f"grid on {' '.join(sorted(supply, key=LAYERS.index))}, limit {self.args.top_supply_layer}")

    def chains(self):
        count = int(self.setting("SCAN_CHAINS"))
        first = int(self.setting("SCAN_FIRST_BIT"))
        components = self.design["components"]
        driver = {}
        pins_of = {}
        for net, pins in self.design["nets"].items():
            for inst, pin in pins:
                pins_of.setdefault(inst, {})[pin] = net
                if inst == "PIN":
                    if pin.startswith("scan_in") or not pin.startswith("scan_out"):
                        direction = "in"
                    else:
                        direction = "out"
                    if direction == "in":
                        driver.setdefault(net, ("PIN", pin))
                elif pin in ("QN", "Y", "Q", "GCLK", "L", "H"):
                    driver[net] = (inst, pin)
        # a spare flop has every input on a tie cell and its output open, and
        # joins no chain until a metal change wires it in
        def is_spare(name):
            pins = pins_of.get(name, {})
            if not name.startswith("spare_") or "QN" in pins:
                return False
            for pin in ("CLK", "D", "SE", "SI"):
                source = driver.get(pins.get(pin))
                if not source or source[0] == "PIN" or not components[source[0]][0].startswith("TIE"):
                    return False
            return True

        scan = sorted(name for name, (master, place) in components.items() if master.startswith("SDFH"))
        spares = [name for name in scan if is_spare(name)]
        flops = [name for name in scan if name not in set(spares)]
        plain = sorted(name for name, (master, place) in components.items() if re.match(r"^(DFF|DHL|DLL)", master))
        self.result("scan flops", not plain and bool(flops),
                    f"{len(flops)} scan flops, {len(spares)} spare flops outside the chains, {len(plain)} plain flops" +
                    (f", such as {plain[0]}" if plain else ""))

        def source_of(net):
            for step in range(64):
                if net not in driver:
                    return None
                inst, pin = driver[net]
                if inst == "PIN":
                    return ("PIN", pin)
                master = components[inst][0]
                if master.startswith("SDFH"):
                    return ("FLOP", inst)
                if not PASS_THROUGH.match(master):
                    return ("CELL", inst)
                net = pins_of[inst].get("A")
            return None

        def clock_of(inst):
            net = pins_of[inst].get("CLK")
            for step in range(64):
                if net is None or net not in driver:
                    return None
                source, pin = driver[net]
                if source == "PIN":
                    return pin
                master = components[source][0]
                net = pins_of[source].get("CLK") if master.startswith("ICG") else pins_of[source].get("A")
            return None

        previous = {}
        for flop in flops:
            net = pins_of[flop].get("SI")
            previous[flop] = source_of(net) if net else None
        lengths = {}
        domains = {}
        problems = []
        for bit in range(first, first + count):
            out_net = None
            for net, pins in self.design["nets"].items():
                if ("PIN", f"scan_out[{bit}]") in pins:
                    out_net = net
            if out_net is None:
                problems.append(f"scan_out[{bit}] has no net")
                continue
            node = source_of(out_net)
            chain = []
            while node and node[0] == "FLOP" and len(chain) <= len(flops):
                chain.append(node[1])
                node = previous[node[1]]
            if node != ("PIN", f"scan_in[{bit}]"):
                problems.append(f"chain {bit} does not start at scan_in[{bit}] ({node})")
                continue
            chain.reverse()
            clocks = {clock_of(flop) for flop in chain}
            if len(clocks) != 1 or None in clocks:
                problems.append(f"chain {bit} crosses clocks {sorted(str(clock) for clock in clocks)}")
            lengths[bit] = len(chain)
            domains.setdefault(next(iter(clocks)), []).append(len(chain))
            last = chain[-1]
            data = source_of(pins_of[last].get("D")) if pins_of[last].get("D") else None
            if data and ((data[0] == "PIN" and data[1] in self.args.async_port) or
                         (data[0] == "FLOP" and clock_of(data[1]) != clock_of(last))):
                problems.append(f"chain {bit} ends on the synchronizer stage {last}")
        stitched = sum(lengths.values())
        self.result("chains stitched", not problems and stitched == len(flops),
                    f"{len(lengths)} chains hold {stitched} of {len(flops)} scan flops" +
                    (f"; {problems[0]}" if problems else ""))
        if lengths:
            longest = max(lengths.values())
            self.result("chain length", longest <= self.args.max_chain,
                        f"longest {longest}, limit {self.args.max_chain}")
            spread = []
            for clock, sizes in sorted(domains.items(), key=lambda item: str(item[0])):
                balance = (max(sizes) - min(sizes)) / max(sizes)
                spread.append((clock, len(sizes), min(sizes), max(sizes), balance))
            ok = all(balance <= 0.05 for *_, balance in spread)
            self.result("chain balance", ok, "; ".join(
                f"{clock}: {number} chains of {low} to {high} ({100 * balance:.1f}%)"
                for clock, number, low, high, balance in spread))

    def report(self):
        width = max(len(row[0]) for row in self.rows)
        for check, verdict, detail in self.rows:
            print(f"{check:<{width}}  {verdict:<4}  {detail}")
        print(f"check_floorplan: {'PASS' if not self.failures else 'FAIL'}, {len(self.rows)} checks, {self.failures} failed")
        return 1 if self.failures else 0


def check_partition(checker):
    checker.outline()
    checker.utilization()
    boxes = checker.keep_outs()
    core = checker.core
    banks = sorted(name for name in boxes if checker.design["components"][name][0] == "fakeram_256x64")
    wrong = []
    for name in banks:
        box = boxes[name]
        orient = checker.design["components"][name][1][2]
        west = abs(box[0] - core[0]) < 0.01
        east = abs(box[2] - core[2]) < 0.01
        if not (west and orient == "FN") and not (east and orient == "N"):
            wrong.append(f"{name} at x {box[0]:.2f} {orient}")
    columns = (sum(abs(boxes[name][0] - core[0]) < 0.01 for name in banks),
               sum(abs(boxes[name][2] - core[2]) < 0.01 for name in banks))
    ok = len(banks) == 8 and not wrong and columns == (4, 4)
    checker.result("macro orientation", ok,
                   f"{len(banks)} banks, {columns[0]} west MY, {columns[1]} east R0" +
                   (f"; {wrong[0]}" if wrong else ""))
    checker.pin_sides([(r"^ru_axis_", "south"), (r".*", "north")])
    checker.layers()
    checker.chains()


def check_top(checker):
    checker.outline()
    die = checker.die
    width, height = die[2] - die[0], die[3] - die[1]
    checker.result("aspect", abs(width / height - 2.0) < 0.005, f"{width:.3f} x {height:.3f} um, ratio {width / height:.4f}")
    checker.utilization()
    boxes = checker.keep_outs()
    parts = sorted((name for name in boxes if checker.design["components"][name][0] == "srsf_ru"),
                   key=lambda name: boxes[name][0])
    names = [name.split(".")[-1] for name in parts]
    orients = [checker.design["components"][name][1][2] for name in parts]
    strip = min(boxes[name][1] - die[1] for name in parts) if parts else 0
    ok = names == ["u_ru0", "u_ru1", "u_ru2", "u_ru3"] and all(orient == "N" for orient in orients)
    checker.result("partition order", ok, f"{' '.join(names)} west to east, {' '.join(orients)}")
    channels = [boxes[parts[index + 1]][0] - boxes[parts[index]][2] for index in range(len(parts) - 1)]
    west = boxes[parts[0]][0] - die[0] if parts else 0
    east = die[2] - boxes[parts[-1]][2] if parts else 0
    ok = len(channels) == 3 and all(channel <= 12.0 + 1e-6 for channel in channels)
    checker.result("channels", ok, f"{' '.join(f'{channel:.3f}' for channel in channels)} um, limit 12")
    ok = all(abs(value - 6.48) < 0.01 for value in (strip, west, east))
    checker.result("strips", ok, f"south {strip:.3f}, west {west:.3f}, east {east:.3f} um")
    rules = [(r"^upb_in_", "west"), (r"^upb_out_", "east"), (r"^ru[0-3]_axis_", "south"), (r".*", "north")]
    checker.pin_sides(rules)
    misplaced = []
    for pin in checker.design["pins"]:
        match = re.match(r"^ru([0-3])_axis_", pin)
        if match and parts:
            side = checker.side_of(pin)
            box = boxes[parts[int(match.group(1))]]
            if side is None or not (box[0] <= side[1] <= box[2]):
                misplaced.append(pin)
    checker.result("ingress under partitions", not misplaced,
                   f"{len(misplaced)} ruN_axis pins outside their partition's span" + (f", such as {misplaced[0]}" if misplaced else ""))
    checker.layers()
    checker.chains()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["srsf_ru", "srsf_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--counts")
    parser.add_argument("--start-utilization", type=float, default=0.62)
    parser.add_argument("--old-macro-area", type=float, default=0.0)
    parser.add_argument("--max-utilization", type=float, default=0.80)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--top-supply-layer", required=True)
    parser.add_argument("--max-chain", type=int, default=1200)
    parser.add_argument("--async-port", action="append", default=[])
    args = parser.parse_args()
    try:
        checker = Checker(args)
        if args.level == "srsf_ru":
            check_partition(checker)
        else:
            check_top(checker)
    except (OSError, Failure, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error!r}", file=sys.stderr)
        return 1
    return checker.report()


if __name__ == "__main__":
    sys.exit(main())
