#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLAT = re.compile(r"^flat_timing (\w+) (\w+) (setup|hold) (-?[\d.]+) (-?[\d.]+) (\d+)$")
SKEW = re.compile(r"^port_skew (\w+) (\w+) (\S+) registers (\d+) insertion (-?[\d.]+) skew ([\d.]+) "
                  r"worst ([\d.]+) limit ([\d.]+)$")
OWN = re.compile(r"^(flat_timing|port_skew)[ :]")


class VerdictError(Exception):
    pass


def read_rows(kind, run, path):
    if not Path(path).is_file():
        raise VerdictError(f"{path} is missing")
    pattern = FLAT if kind == "flat_timing" else SKEW
    rows = []
    problems = []
    done = False
    for line in Path(path).read_text(errors="replace").splitlines():
        message = re.search(rf"(?:^|\s){kind}: (.*)$", line)
        if line == f"{kind} done":
            done = True
        elif pattern.match(line):
            rows.append(pattern.match(line).groups())
        elif message:
            problems.append(message.group(1))
        elif OWN.match(line):
            raise VerdictError(f"{run}: unparsed line in {path}: {line}")
    if problems:
        raise VerdictError(f"{run}: {problems[-1]}, see {path}")
    if not done:
        raise VerdictError(f"{run} did not finish, see {path}")
    for row in rows:
        if f"{row[0]}/{row[1]}" != run:
            raise VerdictError(f"{path} reports {row[0]}/{row[1]}, not {run}")
    return rows


def flat(runs):
    worst = {}
    for run, path in runs:
        rows = read_rows("flat_timing", run, path)
        sides = {row[2] for row in rows}
        if sides != {"setup", "hold"}:
            raise VerdictError(f"{run} reports {', '.join(sorted(sides)) or 'nothing'}, not setup and hold")
        for mode, corner, side, slack, total, failing in rows:
            if side not in worst or float(slack) < worst[side][0]:
                worst[side] = (float(slack), float(total), int(failing), f"{mode} {corner}")
    text = ", ".join(f"{side} {slack:.1f} ps ({where}, TNS {total:.1f} ps, {failing} endpoints)"
                     for side, (slack, total, failing, where) in sorted(worst.items(), reverse=True))
    return min(value[0] for value in worst.values()) >= 0, f"worst {text}"


def skew(runs):
    margin = None
    for run, path in runs:
        rows = read_rows("port_skew", run, path)
        if not rows:
            raise VerdictError(f"{run} reports no clock")
        for mode, corner, clock, registers, insertion, spread, worst, limit in rows:
            left = float(limit) - float(worst)
            if margin is None or left < margin[0]:
                margin = (left, f"{clock} {mode} {corner}: {registers} registers, insertion {insertion} ps, "
                                f"skew {spread} ps, {worst} ps from the mean against {limit} ps")
    return margin[0] >= 0, f"closest {margin[1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["flat_timing", "port_skew"])
    parser.add_argument("--label", required=True)
    parser.add_argument("runs", nargs="+", help="MODE/CORNER=LOG")
    args = parser.parse_args()
    try:
        runs = []
        for item in args.runs:
            run, _, path = item.partition("=")
            if not path:
                raise VerdictError(f"{item} is not MODE/CORNER=LOG")
            runs.append((run, path))
        passed, text = (flat if args.kind == "flat_timing" else skew)(runs)
    except VerdictError as error:
        print(f"{args.kind} {args.label}: FAIL, {error}")
        return 1
    print(f"{args.kind} {args.label}: {'PASS' if passed else 'FAIL'}, {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
