#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            text = handle.read()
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
        print(f"check_route: FAIL, {len(rules)} violations in {args.report} ({listed})")
        return 1
    if text.strip():
        print(f"check_route: {args.report} holds lines that are no violation blocks", file=sys.stderr)
        return 1
    print(f"check_route: PASS, no violation in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
