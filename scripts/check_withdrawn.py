#!/usr/bin/env python3
import argparse
import gzip
import os
import sys

WITHDRAWN = b"fakeram_256x128"
KINDS = {
    ".v": "netlist",
    ".def": "DEF",
    ".gds": "GDS",
}


def kind_of(name):
    base = name[:-3] if name.endswith(".gz") else name
    return KINDS.get(os.path.splitext(base)[1])


def holds_withdrawn(path):
    opener = gzip.open if path.endswith(".gz") else open
    tail = b""
    with opener(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            if WITHDRAWN in tail + block:
                return True
            tail = block[-len(WITHDRAWN):]
    return False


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
                if holds_withdrawn(path):
                    found.append((kind, path))

    checked = sum(counts.values())
    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    if checked == 0:
        print("check_withdrawn: no netlist, DEF or GDS to check", file=sys.stderr)
        return 1
    for kind, path in found:
        print(f"check_withdrawn: {kind} {path} names {WITHDRAWN.decode()}")
    if found:
        print(f"check_withdrawn: FAIL, {len(found)} of {checked} files ({summary})")
        return 1
    print(f"check_withdrawn: PASS, {WITHDRAWN.decode()} in none of {checked} files ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
