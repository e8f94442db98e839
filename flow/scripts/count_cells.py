#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.]+)")


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_cells(path, top):
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macro-area", type=float, default=0.0,
                        help="footprint kept for macros, um2")
    parser.add_argument("--utilization", type=float, default=0.62)
    parser.add_argument("--block", action="append", default=[], help="hardened block, counted as a macro")
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = read_cells(args.netlist, args.top)
    if not cells:
        sys.exit(f"count_cells: no cells of {args.top} in {args.netlist}")
    areas = read_areas(args.lib)

    by_instance = collections.Counter()
    flops = 0
    macros = collections.Counter()
    area = 0.0
    scan_area = 0.0
    missing = set()
    for cell, name in cells:
        parts = name.split(".")
        key = parts[0] if len(parts) > 1 else "(top)"
        if key.startswith("g_") and len(parts) > 2:
            key = ".".join(parts[:2])
        by_instance[key] += 1
        if cell.startswith("fakeram") or cell in args.block:
            macros[cell] += 1
            continue
        if cell not in areas:
            missing.add(cell)
            continue
        area += areas[cell]
        match = re.match(r"DFFHQNx([123])_ASAP7_75t_(\w+)$", cell)
        if match:
            flops += 1
            twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            scan_area += areas.get(twin, areas[cell]) - areas[cell]
    if args.lib and missing:
        sys.exit(f"count_cells: no area for {' '.join(sorted(missing))}")

    print(f"netlist\t{args.netlist}")
    print(f"cells\t{len(cells)}")
    print(f"flops\t{flops}")
    for name, count in sorted(macros.items()):
        print(f"macros\t{name}\t{count}")
    if args.lib:
        total = area + scan_area
        print(f"cell_area_um2\t{area:.1f}")
        print(f"scan_area_um2\t{scan_area:.1f}")
        print(f"cell_area_with_scan_um2\t{total:.1f}")
        if args.macro_area:
            core = (total + args.macro_area) / args.utilization
            print(f"core_area_um2\t{core:.0f}\t(cells with scan + {args.macro_area:.0f}) / {args.utilization}")
    for key, count in sorted(by_instance.items(), key=lambda item: (-item[1], item[0])):
        print(f"instance\t{key}\t{count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
