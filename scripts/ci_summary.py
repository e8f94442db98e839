#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

USAGE = """usage:
  ci_summary.py report REPORT.json CHECK...   every named check ran, and none failed
  ci_summary.py slack NAME LOG...             no negative slack that signoff/pending leaves unlisted
  ci_summary.py tally FOLDER STEP...          the steps that left a pass mark, and the count
A miss exits 1, and input that can't be read exits 2."""

GOOD_VERDICTS = {"PASS", "OPEN", "PARTIAL"}
GOOD_STATES = {"pass", "open", "n/a"}
PENDING = Path("signoff/pending")


class Unreadable(Exception):
    pass


def report(path, checks):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    try:
        data = json.loads(text)
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: not JSON ({error})")
    for key in ("verdict", "checks"):
        if key not in data:
            raise Unreadable(f"{path}: no section '{key}'")
    if not checks:
        raise Unreadable(f"{path}: no check named to look for")
    misses = []
    for check in checks:
        result = data["checks"].get(check)
        if not isinstance(result, dict) or "status" not in result:
            misses.append(f"{check}: not in the report")
            continue
        print(f"{data.get('name')}: {check} {result['status']}")
        if result["status"] not in GOOD_STATES:
            failed = [item for item in result.get("items", []) if item.get("status") not in ("pass",) and "pending" not in item]
            for item in failed[:10]:
                misses.append(f"{check}: {item.get('name')}: {item.get('text')}")
            if not failed:
                misses.append(f"{check}: {result['status']}")
    if data["verdict"] not in GOOD_VERDICTS:
        misses.append(f"verdict {data['verdict']}")
    return misses


def pending_keys():
    if not PENDING.is_file():
        return []
    keys = []
    for line in PENDING.read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            keys.append(words[0])
    return keys


def covers(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def listed(name, item):
    """Whether a row NAME:slack[:ITEM] of signoff/pending covers the item, where the level's name also covers its variants."""
    level = name.split("-", 1)[0]
    for key in pending_keys():
        parts = (key.split(":", 2) + [""])[:3]
        if parts[1] != "slack":
            continue
        if (covers(parts[0], name) or parts[0] == level) and covers(parts[2] or "*", item):
            return True
    return False


def slack(name, logs):
    misses, seen = [], 0
    for log in logs:
        try:
            lines = Path(log).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"{log}: {error.strerror}")
        found = [line.split() for line in lines if line.startswith("slack ")]
        if not found:
            raise Unreadable(f"{log}: no slack line")
        for words in found:
            if len(words) != 6:
                raise Unreadable(f"{log}: unread line '{' '.join(words)}'")
            _, side, mode, corner, worst, total = words
            try:
                worst, total = float(worst), float(total)
            except ValueError:
                raise Unreadable(f"{log}: unread line '{' '.join(words)}'")
            item = f"{side}/{mode}/{corner}"
            seen += 1
            state = "met" if worst >= 0 else "open" if listed(name, item) else "missed"
            print(f"{name}: {item} worst {worst:.1f} ps, total {total:.1f} ps, {state}")
            if state == "missed":
                misses.append(f"{item}: worst slack {worst:.1f} ps, not in signoff/pending")
    if not seen:
        raise Unreadable("no slack was read")
    return misses


def tally(folder, steps):
    if not steps:
        raise Unreadable("no step named")
    passed, failed = [], []
    for step in steps:
        mark = Path(folder) / f"{step}.pass"
        (passed if mark.is_file() else failed).append(step)
        print(f"{step}: {'passed' if mark.is_file() else 'failed or not run'}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return failed


def main(argv):
    if len(argv) < 2 or argv[0] not in ("report", "slack", "tally"):
        print(USAGE, file=sys.stderr)
        return 2
    command, first, rest = argv[0], argv[1], argv[2:]
    try:
        if command == "report":
            misses = report(first, rest)
        elif command == "slack":
            misses = slack(first, rest)
        else:
            return 1 if tally(first, rest) else 0
    except Unreadable as error:
        print(f"ci_summary: {error}", file=sys.stderr)
        return 2
    for miss in misses:
        print(f"ci_summary: {miss}", file=sys.stderr)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
