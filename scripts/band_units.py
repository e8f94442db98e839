#!/usr/bin/env python3
"""Cell area of the top's band units and where their cells stand.

Reads a placed or routed DEF of the top and the cell LEFs, sorts the top's
own cells into the band's units by instance name, and reports for each unit
its cell area, the region that area needs at a stated utilization, and how
many of its cells stand in the band, in each channel between partitions and
in the strips. With --forbid, fails when a listed unit has a cell in a
channel. Any line that it cannot read fails the run.
"""
import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

# (unit, pattern on the instance name with escapes removed); the first match wins
UNITS = [
    ("sorter", r"^u_sorter\."),
    ("energy sum", r"^u_energy_sum\."),
    ("threshold registers", r"^u_regs\.g_bank\[\d+\]\.g_threshold"),
    ("register bank", r"^u_regs\."),
    ("sequencer", r"^u_corr_seq\."),
    ("base-sequence logic", r"^u_bseq_table\."),
    ("combiner", r"^u_egress\.u_combiner\."),
    ("egress scheduler", r"^u_egress\."),
    ("configuration stages", r"^to_(comb|offset|re_count|hold)\b"),
    ("spine stages", r"^to_"),
    ("partition output stages", r"^ru_(ready|ready_bank|ready_tag|fill_valid|fill_sym|hdr_valid|hdr_latest|bank_busy|event)\b"),
    ("pass-through stages", r"^u_passthru\."),
    ("AHB slave and crossing", r"^u_(ahb_slave|cdc)\."),
    ("reset stages", r"^(u_reset_sync\.|ru_rst_n|reset_stage|\w+_rst_n\$)"),
    ("clock tree", r"^(clkbuf|clkload|u_ru\d_clock_delay)"),
    ("hold buffers", r"^hold\d"),
    ("repeaters", r"^(rebuffer|load_slew|max_length|split|input|output|remap|wire)\d"),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?);?\s*$")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class InputError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        macro = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) >= 2:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}: unreadable SIZE line: {line.strip()}")
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                    macro = None
    if not sizes:
        raise InputError("no MACRO SIZE in the LEFs")
    return sizes


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    dbu = None
    die = None
    components = []
    expected = None
    with open(path) as handle:
        inside = False
        pending = ""
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise InputError(f"{path}:{number}: DIEAREA is not a rectangle")
                    die = [int(v) for point in points for v in point]
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            text, pending = pending.strip(), ""
            match = COMPONENT.match(text)
            if not match:
                raise InputError(f"{path}:{number}: unreadable component: {text[:80]}")
            name, master, rest = match.groups()
            placed = PLACED.search(rest)
            if not placed:
                raise InputError(f"{path}:{number}: component {name} is not placed")
            components.append((name.replace("\\", ""), master, int(placed.group(2)), int(placed.group(3)), placed.group(4)))
    if dbu is None or die is None or expected is None:
        raise InputError(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    if len(components) != expected:
        raise InputError(f"{path}: COMPONENTS says {expected}, read {len(components)}")
    return dbu, die, components


def read_congestion(path):
    """Centre and layer of each overflowing edge of a global route's congestion report."""
    if not os.path.isfile(path):
        raise InputError(f"missing congestion report {path}")
    edges = []
    with open(path) as handle:
        text = handle.read()
    blocks = [b for b in text.split("violation type:") if b.strip()]
    for block in blocks:
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not match:
            raise InputError(f"{path}: violation without a bbox: {block.strip()[:80]}")
        x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
        edges.append(((x1 + x2) / 2, (y1 + y2) / 2, match.group(5)))
    return edges


def inside_partition(partitions, x, y):
    return any(p[0] <= x <= p[2] and p[1] <= y <= p[3] for p in partitions)


def unit_of(name):
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition", default="srsf_ru", help="master of the partitions")
    parser.add_argument("--utilization", type=float, default=0.70,
                        help="utilization at which a unit's region is sized")
    parser.add_argument("--band-height", type=float, default=0.0,
                        help="height of the band's logic rows (um) for a region's width; 0 takes the band")
    parser.add_argument("--forbid", default="", help="units, comma-separated, of which no cell may stand in a channel")
    parser.add_argument("--congestion", help="global route congestion report; fails on an overflowing gcell in a channel")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        dbu, die, components = read_def(args.def_path)
    except (InputError, OSError, ValueError) as error:
        print(f"band_units: {error}", file=sys.stderr)
        return 2

    partitions = []
    for name, master, x, y, orient in components:
        if master == args.partition:
            if master not in sizes:
                print(f"band_units: no LEF size for {master}", file=sys.stderr)
                return 2
            width, height = sizes[master]
            partitions.append((x / dbu, y / dbu, x / dbu + width, y / dbu + height))
    if len(partitions) < 2:
        print(f"band_units: found {len(partitions)} partitions of {args.partition}", file=sys.stderr)
        return 2
    partitions.sort()
    band_bottom = max(p[3] for p in partitions)
    die_top = die[3] / dbu
    band_height = args.band_height or (die_top - band_bottom)

    def region(x, y):
        if y >= band_bottom:
            return "band"
        for index in range(len(partitions) - 1):
            if partitions[index][2] <= x < partitions[index + 1][0] and y >= partitions[index][1]:
                return f"channel {index + 1}"
        return "strips"

    area = defaultdict(float)
    count = defaultdict(int)
    where = defaultdict(lambda: defaultdict(int))
    missing = set()
    for name, master, x, y, orient in components:
        if master == args.partition or master.startswith("fakeram") or PHYSICAL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        unit = unit_of(name)
        area[unit] += width * height
        count[unit] += 1
        where[unit][region(x / dbu + width / 2, y / dbu + height / 2)] += 1
    if missing:
        print(f"band_units: no LEF size for {', '.join(sorted(missing))}", file=sys.stderr)
        return 2

    regions = ["band"] + [f"channel {i + 1}" for i in range(len(partitions) - 1)] + ["strips"]
    order = [unit for unit, _ in UNITS] + ["other"]
    lines = [f"DEF {args.def_path}",
             f"band from y = {band_bottom:.3f} um, {band_height:.3f} um of rows; regions at {args.utilization:.0%}",
             "",
             f"{'unit':26s} {'cells':>7s} {'area um2':>9s} {'region um2':>10s} {'width um':>8s} " +
             " ".join(f"{r:>9s}" for r in regions)]
    total_area = 0.0
    total_cells = 0
    for unit in order:
        if unit not in count:
            continue
        need = area[unit] / args.utilization
        lines.append(f"{unit:26s} {count[unit]:7d} {area[unit]:9.1f} {need:10.1f} {need / band_height:8.1f} " +
                     " ".join(f"{where[unit].get(r, 0):9d}" for r in regions))
        total_area += area[unit]
        total_cells += count[unit]
    lines.append(f"{'all':26s} {total_cells:7d} {total_area:9.1f} {total_area / args.utilization:10.1f}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)

    failed = []
    if args.congestion:
        try:
            overflow = read_congestion(args.congestion)
        except (InputError, OSError) as error:
            print(f"band_units: {error}", file=sys.stderr)
            return 2
        by_region = defaultdict(int)
        for x, y, layer in overflow:
            by_region[region(x, y) if not inside_partition(partitions, x, y) else "partitions"] += 1
        summary = ", ".join(f"{r} {n}" for r, n in sorted(by_region.items())) or "none"
        print(f"overflowing gcell edges: {len(overflow)} ({summary})")
        in_channels = sum(n for r, n in by_region.items() if r.startswith("channel"))
        if in_channels:
            failed.append(f"{in_channels} overflowing gcell edges in the channels")
    for unit in [u.strip() for u in args.forbid.split(",") if u.strip()]:
        if unit not in dict(UNITS):
            print(f"band_units: unknown unit in --forbid: {unit}", file=sys.stderr)
            return 2
        in_channels = sum(n for r, n in where[unit].items() if r.startswith("channel"))
        if in_channels:
            failed.append(f"{unit}: {in_channels} cells in the channels")
    if failed:
        print("band_units: FAIL: " + "; ".join(failed))
        return 1
    if args.forbid:
        print("band_units: PASS: no cell of " + args.forbid + " in a channel")
    return 0


if __name__ == "__main__":
    sys.exit(main())
