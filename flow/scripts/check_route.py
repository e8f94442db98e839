#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def check_report(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        print(f"check_route: {error}", file=sys.stderr)
        return 1

    # the router's report lists one violation a block, each headed by its rule
    rules = re.findall(r"^\s*violation type:\s*(.+?)\s*$", text, re.MULTILINE)
    if rules:
        counts = {}
        for rule in rules:
            counts[rule] = counts.get(rule, 0) + 1
        listed = ", ".join(f"{count} {rule}" for rule, count in sorted(counts.items()))
        print(f"check_route: FAIL, {len(rules)} violations in {path} ({listed})")
        return 1
    if text.strip():
        print(f"check_route: {path} holds lines that are no violation blocks", file=sys.stderr)
        return 1
    print(f"check_route: PASS, no violation in {path}")
    return 0


def eco_rounds(log):
    """Rounds that the ECO ran, from its log, or None when the log says neither."""
    try:
        text = pathlib.Path(log).read_text()
    except OSError as error:
        print(f"check_route: {error}", file=sys.stderr)
        return None
    rounds = re.findall(r"\[INFO FLW-0971\] after ECO round (\d+):", text)
    kept = re.search(r"\[INFO FLW-0972\] no timing violation", text)
    if rounds and not kept:
        return max(int(number) for number in rounds)
    if kept and not rounds:
        return 0
    print(f"check_route: {log} reports neither ECO rounds nor a kept database", file=sys.stderr)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--eco-log", help="the ECO's log; its report is checked when it ran a round")
    args = parser.parse_args()

    if not args.eco_log:
        return check_report(args.report)

    # each ECO round routes again and writes the report anew, so the last round's stands
    rounds = eco_rounds(args.eco_log)
    if rounds is None:
        return 1
    if rounds == 0:
        if pathlib.Path(args.report).exists():
            print(f"check_route: FAIL, {args.report} exists although the ECO ran no round")
            return 1
        print("check_route: PASS, the ECO ran no round, so the routed database's report stands")
        return 0
    print(f"check_route: the ECO ran {rounds} round(s)")
    return check_report(args.report)


if __name__ == "__main__":
    sys.exit(main())
