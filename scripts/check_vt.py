#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def masters_of_def(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return masters
            if inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"unparsed component line: {line.strip()}")
                masters.append(match.group(2))
    raise ValueError("no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-slvt", type=float, default=0.25)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        masters = masters_of_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"check_vt: {args.def_file}: {error}", file=sys.stderr)
        return 1

    flavors = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = FLAVOR.search(master)
        if match:
            flavors[match.group(1)] += 1
        elif not master.startswith(("fakeram", "srsf_")):
            print(f"check_vt: {master} has no flavor", file=sys.stderr)
            return 1
    cells = sum(flavors.values())
    if cells == 0:
        print(f"check_vt: no standard cells in {args.def_file}", file=sys.stderr)
        return 1
    share = flavors["SL"] / cells
    names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
    print("\n".join(f"{names[key]}\t{count}\t{100.0 * count / cells:.1f}%" for key, count in sorted(flavors.items())))
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"check_vt: {verdict}, SLVT {100.0 * share:.1f}% of {cells} cells, limit {100.0 * args.max_slvt:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
