#!/usr/bin/env python3
import argparse
import gzip
import os
import sys

WITHDRAWN = "fakeram_256x128"
KINDS = {
    ".v": "netlist",
    ".def": "DEF",
    ".gds": "GDS",
    ".lef": "LEF",
    ".lib": "Liberty",
    ".spef": "SPEF",
    ".sdc": "SDC",
}


def kind_of(name):
    base = name[:-3] if name.endswith(".gz") else name
    return KINDS.get(os.path.splitext(base)[1])


def text_holds_withdrawn(path):
    name = WITHDRAWN.encode()
    opener = gzip.open if path.endswith(".gz") else open
    tail = b""
    with opener(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            if name in tail + block:
                return True
            tail = block[-len(name):]
    return False


# A GDS holds its structure names in binary records, so the layout is read
# without its shapes and every structure's name is looked at. A file that
# does not read as a GDS fails the check.
def gds_holds_withdrawn(path):
    import klayout.db

    options = klayout.db.LoadLayoutOptions()
    options.layer_map = klayout.db.LayerMap()
    options.create_other_layers = False
    layout = klayout.db.Layout()
    layout.read(path, options)
    return any(WITHDRAWN in cell.name for cell in layout.each_cell())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    counts = {kind: 0 for kind in KINDS.values()}
    found = []
    for folder in args.folders:
        if not os.path.isdir(folder):
            print(f"check_withdrawn: {folder} is not a folder", file=sys.stderr)
            return 1
        for root, dirs, files in os.walk(folder, followlinks=True):
            dirs.sort()
            for name in sorted(files):
                kind = kind_of(name)
                if kind is None:
                    continue
                path = os.path.join(root, name)
                counts[kind] += 1
                try:
                    holds = gds_holds_withdrawn(path) if kind == "GDS" else text_holds_withdrawn(path)
                except ImportError:
                    print(f"check_withdrawn: no klayout module in {sys.executable}, so {path} can't be read",
                          file=sys.stderr)
                    return 1
                except Exception as error:
                    print(f"check_withdrawn: {kind} {path} can't be read: {error}", file=sys.stderr)
                    return 1
                if holds:
                    found.append((kind, path))

    checked = sum(counts.values())
    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items() if count)
    if checked == 0:
        print(f"check_withdrawn: no {', '.join(sorted(set(KINDS.values())))} file to check", file=sys.stderr)
        return 1
    for kind, path in found:
        print(f"check_withdrawn: {kind} {path} names {WITHDRAWN}")
    if found:
        print(f"check_withdrawn: FAIL, {len(found)} of {checked} files ({summary})")
        return 1
    print(f"check_withdrawn: PASS, {WITHDRAWN} in none of {checked} files ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
