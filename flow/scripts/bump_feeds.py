#!/usr/bin/env python3
import argparse
import sys

from partition_feeds import stripes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--column-pitch", type=float, default=43.2, help="um between bump columns")
    parser.add_argument("--row-pitch", type=float, default=40.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=2.0, help="feed points along a strap under a pad")
    args = parser.parse_args()

    straps, _ = stripes(args.top_def, args.layer)
    power = sorted(x1 for _, x1, _, x2, _ in straps.get(args.power, []) if x1 == x2)
    ground = sorted(x1 for _, x1, _, x2, _ in straps.get(args.ground, []) if x1 == x2)
    if not power or not ground:
        sys.exit(f"bump_feeds: no upright {args.layer} straps of {args.power} and {args.ground}")
    top = max(max(y1, y2) for net in (args.power, args.ground) for _, _, y1, _, y2 in straps[net])

    # checkerboard of bumps, each centred on a strap of its own net
    period = power[1] - power[0] if len(power) > 1 else args.column_pitch
    every = max(1, round(args.column_pitch / period))
    columns = power[::every]
    rows = []
    y = args.row_pitch / 2
    while y + args.pad / 2 <= top:
        rows.append(y)
        y += args.row_pitch
    points = {args.power: [], args.ground: []}
    for column, x in enumerate(columns):
        for row, y in enumerate(rows):
            if (column + row) % 2 == 0:
                net, strap = args.power, x
            else:
                net, strap = args.ground, min(ground, key=lambda g: abs(g - x))
            offset = -args.pad / 2
            while offset <= args.pad / 2 + 1e-9:
                points[net].append((round(strap, 3), round(y + offset, 3)))
                offset += args.step

    print(f"# {len(columns)} x {len(rows)} bumps, {args.pad} um pads, columns {every * period:g} um apart "
          f"on every {every} {args.layer} straps, rows {args.row_pitch} um apart; feed points every {args.step} um "
          f"along the strap under each pad")
    for net in (args.power, args.ground):
        entries = ", ".join(f'["{args.layer}", {x}, {y}]' for x, y in points[net])
        print(f"sources.{net} = [{entries}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
