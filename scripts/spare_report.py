#!/usr/bin/env python3
import argparse
import csv
import gzip
import os
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r"^spare_([a-z]+)_(\d\d)_(?:(tie)|([a-z][a-z0-9]*)_(\d+))$")
KIND = re.compile(r"^[a-z][a-z0-9]*$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
TIE_CLASSES = {"CORE TIEHIGH", "CORE TIELOW"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
SCAN_PINS = {"SI", "SE"}
ROTATED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self):
        return {pin: info for pin, info in self.pins.items() if info[1] not in ("POWER", "GROUND")}

    def is_flop(self):
        return any(use == "CLOCK" for _, use in self.pins.values())

    def area(self):
        return self.width * self.height


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        pin = None
        with opener(path, "rt") as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                head = words[0]
                if head == "MACRO" and len(words) >= 2:
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                    pin = None
                elif macro is None:
                    continue
                elif head == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        if macro.width is None:
                            raise InputError(f"{path}:{number}: macro {macro.name} has no SIZE")
                        macro = None
                elif head == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro.pins[pin] = ["INPUT", "SIGNAL"]
                elif pin is not None and head == "DIRECTION":
                    macro.pins[pin][0] = words[1]
                elif pin is not None and head == "USE":
                    macro.pins[pin][1] = words[1]
                elif pin is None and head == "CLASS":
                    macro.cls = " ".join(words[1:words.index(";")] if ";" in words else words[1:])
                elif pin is None and head == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}:{number}: unparsed SIZE of {macro.name}: {line.strip()}")
                    macro.width, macro.height = float(words[1]), float(words[3])
    if not macros:
        raise InputError("the LEFs hold no MACRO")
    return macros


def read_mix(path, macros):
    if not os.path.isfile(path):
        raise InputError(f"missing mix file {path}")
    mix = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [word.strip() for word in rows[0]] != ["kind", "cell", "count"]:
        raise InputError(f"{path}: the first line must be kind,cell,count")
    problems = []
    for number, row in enumerate(rows[1:], 2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != 3 or not row[2].strip().isdigit():
            problems.append(f"{path}:{number}: unparsed line: {','.join(row)}")
            continue
        kind, cell, count = row[0].strip(), row[1].strip(), int(row[2])
        if not KIND.match(kind) or kind == "tie":
            problems.append(f"{path}:{number}: kind {kind} is no lower-case word, or is the cluster's tie")
        elif kind in mix:
            problems.append(f"{path}:{number}: kind {kind} is given twice")
        elif cell not in macros:
            problems.append(f"{path}:{number}: cell {cell} of kind {kind} is in no LEF")
        elif macros[cell].cls not in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            problems.append(f"{path}:{number}: cell {cell} of kind {kind} is of CLASS {macros[cell].cls}, not a logic cell")
        elif count < 1:
            problems.append(f"{path}:{number}: kind {kind} has a count of {count}")
        else:
            mix[kind] = (cell, count)
    if problems:
        raise InputError("\n".join(problems))
    if not mix:
        raise InputError(f"{path} lists no kind")
    return mix


def connections(words, path, number):
    # ( inst pin ) pairs up to the first option, and whether the statement goes on
    found = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            stop = words.index(")", index) if ")" in words[index:] else -1
            if stop < index + 3:
                raise InputError(f"{path}:{number}: unparsed net connection: {' '.join(words[index:index + 5])}")
            found.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
            index = stop + 1
        elif word in ("+", ";"):
            return found, False
        else:
            raise InputError(f"{path}:{number}: unparsed NETS line at '{word}'")
    return found, True


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    design = dbu = None
    components = {}
    nets = {}
    declared = {}
    net_count = 0
    section = None
    pending = ""
    net = None
    open_net = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    declared[section] = int(line.split()[1])
                elif line.startswith("NETS "):
                    section = "NETS"
                    declared[section] = int(line.split()[1])
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("DESIGN "):
                    design = line.split()[1]
                continue
            stripped = line.strip()

            if section == "COMPONENTS":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    continue
                pending = f"{pending} {stripped}" if pending else stripped
                if not pending.endswith(";"):
                    continue
                words, pending = pending.split(), ""
                if len(words) < 3 or words[0] != "-":
                    raise InputError(f"{path}:{number}: unparsed component: {' '.join(words[:6])}")
                name = words[1].replace("\\", "")
                place = None
                for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if status in words:
                        at = words.index(status)
                        if len(words) < at + 6 or words[at + 1] != "(" or words[at + 4] != ")":
                            raise InputError(f"{path}:{number}: unparsed placement of {name}")
                        place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                        break
                components[name] = (words[2], place)
                continue

            # nets: only the connections ahead of the first option count
            if stripped.startswith("END NETS"):
                section = None
                if open_net:
                    raise InputError(f"{path}:{number}: net {net[0]} ends inside its connections")
                continue
            if stripped.startswith("- "):
                words = stripped.split()
                net = (words[1].replace("\\", ""), [])
                net_count += 1
                found, open_net = connections(words[2:], path, number)
                net[1].extend(found)
                if any(inst.startswith("spare_") for inst, _ in found):
                    nets[net[0]] = net[1]
            elif open_net:
                found, open_net = connections(stripped.split(), path, number)
                net[1].extend(found)
                if any(inst.startswith("spare_") for inst, _ in found):
                    nets[net[0]] = net[1]
    missing = [name for name in ("COMPONENTS", "NETS") if name not in declared]
    if missing or dbu is None:
        raise InputError(f"{path} has no {' or '.join(missing or ['UNITS DISTANCE MICRONS'])} section")
    if section is not None:
        raise InputError(f"{path} ends inside its {section} section")
    if len(components) != declared["COMPONENTS"]:
        raise InputError(f"{path}: COMPONENTS says {declared['COMPONENTS']}, read {len(components)}")
    if net_count != declared["NETS"]:
        raise InputError(f"{path}: NETS says {declared['NETS']}, read {net_count}")
    return design, dbu, components, nets


def centre(macro, place, dbu):
    x, y, orient = place
    width, height = (macro.height, macro.width) if orient in ROTATED else (macro.width, macro.height)
    return x / dbu + width / 2, y / dbu + height / 2


class Report:
    def __init__(self, args):
        self.args = args
        self.regions = [word for word in re.split(r"[,\s]+", args.regions) if word]
        self.lines = []
        self.problems = []

    def check(self):
        args = self.args
        regions = self.regions
        if not regions:
            raise InputError("--regions names no region")
        macros = read_lefs(args.lef)
        mix = read_mix(args.mix, macros)
        design, dbu, components, nets = read_def(args.def_path)

        unknown = defaultdict(int)
        for name, (master, place) in components.items():
            if master not in macros:
                unknown[master] += 1
        for master, count in sorted(unknown.items()):
            self.problems.append(f"{count} components of {master}, which no LEF holds")
        if unknown:
            return

        # spares by cluster
        clusters = defaultdict(lambda: {"kinds": defaultdict(list), "members": []})
        spares = []
        unlisted = defaultdict(int)
        for name, (master, place) in components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match:
                self.problems.append(f"{name}: name is not spare_<region>_<NN>_<kind>_<i> nor spare_<region>_<NN>_tie")
                continue
            region, number, tie, kind, index = match.groups()
            if region not in regions:
                unlisted[region] += 1
            if place is None:
                self.problems.append(f"{name}: not placed")
                continue
            cluster = clusters[(region, number)]
            cluster["members"].append(name)
            if tie:
                if macros[master].cls != "CORE TIELOW":
                    self.problems.append(f"{name}: cluster tie is {master}, not a tie-low cell")
                cluster["tie"] = name
                spares.append((name, "tie", region))
                continue
            if kind not in mix:
                self.problems.append(f"{name}: kind {kind} is not in {args.mix}")
                continue
            if VT_SUFFIX.sub("", master) != VT_SUFFIX.sub("", mix[kind][0]):
                self.problems.append(f"{name}: is {master}, the mix gives {mix[kind][0]} for {kind}")
            cluster["kinds"][kind].append(int(index))
            spares.append((name, kind, region))

        for region, count in sorted(unlisted.items()):
            self.problems.append(f"{count} spares of region {region}, which is not among {','.join(regions)}")

        full = set()
        partial = {}
        for key, cluster in clusters.items():
            short = [f"{kind} {len(cluster['kinds'].get(kind, []))} of {count}"
                     for kind, (_, count) in mix.items()
                     if sorted(cluster["kinds"].get(kind, [])) != list(range(count))]
            if "tie" not in cluster:
                short.append("no tie")
            if short:
                partial[key] = short
            else:
                full.add(key)

        # pins of every spare
        pin_net = defaultdict(dict)
        for net_name, pins in nets.items():
            for inst, pin in pins:
                if inst.startswith("spare_"):
                    pin_net[inst][pin] = net_name

        def tie_driven(net_name):
            for inst, pin in nets.get(net_name, []):
                if inst == "PIN" or inst not in components:
                    continue
                macro = macros[components[inst][0]]
                if macro.cls in TIE_CLASSES and macro.pins.get(pin, ["INPUT"])[0] == "OUTPUT":
                    return True
            return False

        for name, kind, region in spares:
            macro = macros[components[name][0]]
            signal = macro.signal_pins()
            for pin, net_name in sorted(pin_net[name].items()):
                if pin not in macro.pins:
                    self.problems.append(f"{name}: net {net_name} reaches pin {pin}, which {macro.name} lacks")
            if kind == "tie":
                continue
            flop = macro.is_flop()
            for pin, (direction, use) in sorted(signal.items()):
                net_name = pin_net[name].get(pin)
                if direction != "INPUT":
                    if net_name is not None:
                        where = "spare flop in a scan chain, " if flop else ""
                        self.problems.append(f"{name}: {where}output {pin} is connected to net {net_name}")
                    continue
                if net_name is None:
                    self.problems.append(f"{name}: input {pin} is unconnected, not tied")
                elif not tie_driven(net_name):
                    if flop and use == "CLOCK":
                        where = "spare flop in a clock tree, "
                    elif flop and pin in SCAN_PINS:
                        where = "spare flop in a scan chain, "
                    else:
                        where = ""
                    self.problems.append(f"{name}: {where}input {pin} is on net {net_name}, which no tie cell drives")

        # each cluster's tie net serves its own cluster alone
        for key, cluster in sorted(clusters.items()):
            tie = cluster.get("tie")
            if tie is None:
                continue
            for pin in macros[components[tie][0]].signal_pins():
                net_name = pin_net[tie].get(pin)
                if net_name is None:
                    continue
                prefix = f"spare_{key[0]}_{key[1]}_"
                for inst, other in nets[net_name]:
                    if inst == "PIN":
                        self.problems.append(f"{tie}: net {net_name} reaches port {other}")
                    elif not inst.startswith("spare_"):
                        self.problems.append(f"{tie}: net {net_name} reaches {inst} {other}, which is no spare")
                    elif not inst.startswith(prefix):
                        self.problems.append(f"{tie}: net {net_name} reaches {inst} {other}, a spare of another cluster")

        for region in regions:
            if not any(key[0] == region for key in full):
                self.problems.append(f"region {region} has no full spare cluster")

        self.summary(design, dbu, regions, mix, macros, components, spares, clusters, full, partial)

    def summary(self, design, dbu, regions, mix, macros, components, spares, clusters, full, partial):
        args = self.args
        lines = self.lines
        cells = []
        cell_count = 0
        cell_area = 0.0
        for name, (master, place) in components.items():
            macro = macros[master]
            if name.startswith("spare_") or not macro.cls.startswith("CORE") or macro.cls in PHYSICAL_CLASSES:
                continue
            cell_count += 1
            cell_area += macro.area()
            if place is not None:
                cells.append((name, centre(macro, place, dbu)))
        spare_area = sum(macros[components[name][0]].area() for name, _, _ in spares)

        lines.append(f"spare cells of {design} in {args.def_path}, mix {args.mix}")
        lines.append("")
        lines.append(f"{'region':10s} {'clusters':>8s} {'full':>5s} {'partial':>7s} {'cells':>6s} {'area um2':>9s}")
        for region in regions + sorted({spare_region for _, _, spare_region in spares} - set(regions)):
            in_region = [name for name, _, spare_region in spares if spare_region == region]
            count = sum(1 for key in clusters if key[0] == region)
            whole = sum(1 for key in full if key[0] == region)
            area = sum(macros[components[name][0]].area() for name in in_region)
            lines.append(f"{region:10s} {count:8d} {whole:5d} {count - whole:7d} {len(in_region):6d} {area:9.2f}")
        lines.append(f"{'all':10s} {len(clusters):8d} {len(full):5d} {len(partial):7d} {len(spares):6d} {spare_area:9.2f}")
        lines.append("")
        lines.append(f"{'kind':8s} {'cell':22s} {'per cluster':>11s} {'count':>6s} {'area um2':>9s}")
        for kind, (cell, count) in list(mix.items()) + [("tie", ("cluster tie-low", 1))]:
            names = [name for name, spare_kind, _ in spares if spare_kind == kind]
            area = sum(macros[components[name][0]].area() for name in names)
            lines.append(f"{kind:8s} {cell:22s} {count:11d} {len(names):6d} {area:9.2f}")
        for key, short in sorted(partial.items()):
            lines.append(f"partial cluster spare_{key[0]}_{key[1]}: {', '.join(short)}")
        lines.append("")
        share = 100 * spare_area / cell_area if cell_area else 0.0
        lines.append(f"standard cells (LEF CLASS CORE less SPACER, WELLTAP and ANTENNACELL, which are the fillers, "
                     f"decaps and taps, and less the spares and their ties): {cell_count} cells, {cell_area:.2f} um2")
        lines.append(f"spares with their cluster ties: {len(spares)} cells, {spare_area:.2f} um2, "
                     f"{share:.2f}% of the standard-cell area")

        if not full:
            lines.append("farthest standard cell from a full cluster: none, as no cluster is full")
            return
        centroids = []
        for key in sorted(full):
            points = [centre(macros[components[name][0]], components[name][1], dbu) for name in clusters[key]["members"]]
            centroids.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points), key))
        farthest = {}
        for name, (x, y) in cells:
            distance, key = min((abs(x - cx) + abs(y - cy), key) for cx, cy, key in centroids)
            if distance > farthest.get(key[0], (-1.0,))[0]:
                farthest[key[0]] = (distance, name, x, y, key)
        lines.append("farthest standard cell from a full cluster (Manhattan, cell centre to cluster centroid), "
                     "by the region of its nearest cluster:")
        for region in regions:
            if region in farthest:
                distance, name, x, y, key = farthest[region]
                lines.append(f"  {region:10s} {distance:8.2f} um  {name} at ({x:.3f}, {y:.3f}) to spare_{key[0]}_{key[1]}")
            elif any(key[0] == region for key in full):
                lines.append(f"  {region:10s} no cell is nearest to a cluster of this region")
            else:
                lines.append(f"  {region:10s} no full cluster")
        distance, name, x, y, key = max(farthest.values())
        lines.append(f"  {'all':10s} {distance:8.2f} um  {name} at ({x:.3f}, {y:.3f}) to spare_{key[0]}_{key[1]}")
        if args.max_distance is not None and distance > args.max_distance:
            self.problems.append(f"{name} is {distance:.2f} um from the nearest full cluster, above {args.max_distance:g} um")


def main():
    parser = argparse.ArgumentParser(description="spare clusters of a level's DEF and the farthest cell from them")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mix", required=True, help="kind,cell,count of one cluster")
    parser.add_argument("--regions", required=True, help="regions, separated by commas or spaces, that must each hold a full cluster")
    parser.add_argument("--max-distance", type=float, help="um from any standard cell to its nearest full cluster")
    parser.add_argument("--out")
    args = parser.parse_args()

    report = Report(args)
    try:
        report.check()
    except (InputError, OSError, ValueError, IndexError) as error:
        report.problems.extend(str(error).splitlines() or [type(error).__name__])
    lines = list(report.lines)
    if report.problems:
        count = len(report.problems)
        lines += ["", f"FAIL: {count} problem{'s' if count > 1 else ''} in {args.def_path}"]
        lines += [f"  {problem}" for problem in report.problems]
    else:
        lines += ["", f"PASS: every region of {','.join(report.regions)} holds a full cluster, every spare input tied, every output open"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if report.problems else 0


if __name__ == "__main__":
    sys.exit(main())
