#!/usr/bin/env python3
import argparse
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def stripes(path, layer):
    found = {}
    net = None
    dbu = 1000
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            for found_layer, width, x1, y1, x2, y2 in STRIPE.findall(line):
                if found_layer != layer:
                    continue
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                found.setdefault(net, []).append(
                    (int(width) / dbu, int(x1) / dbu, int(y1) / dbu, int(x2) / dbu, int(y2) / dbu))
    return found, dbu


def placement(path, instance):
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith(f"- {instance} "):
                match = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    return int(match.group(1)) / 1000, int(match.group(2)) / 1000, match.group(3)
    sys.exit(f"partition_feeds: {instance} is not placed in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--instance", required=True)
    args = parser.parse_args()

    x0, y0, orient = placement(args.top_def, args.instance)
    if orient != "N":
        sys.exit(f"partition_feeds: {args.instance} is {orient}, only R0 is handled")
    mesh, _ = stripes(args.top_def, "M8")
    straps, _ = stripes(args.partition_def, "M5")
    if not mesh or not straps:
        sys.exit("partition_feeds: no M8 mesh in the top or no M5 straps in the partition")

    print(f"# where the top's M8 straps cross {args.instance}'s M5 straps, in partition coordinates")
    for net in sorted(straps):
        points = []
        for _, ax, ay1, bx, ay2 in straps[net]:
            if ax != bx:
                continue
            low, high = sorted((ay1, ay2))
            for width, bx1, by, bx2, _ in mesh.get(net, []):
                y = by - y0
                x = ax
                left, right = sorted((bx1 - x0, bx2 - x0))
                if low <= y <= high and left <= x <= right:
                    points.append((round(x, 3), round(y, 3)))
        points = sorted(set(points))
        if not points:
            sys.exit(f"partition_feeds: no crossing found for {net}")
        entries = ", ".join(f'["M5", {x}, {y}]' for x, y in points)
        print(f"sources.{net} = [{entries}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
