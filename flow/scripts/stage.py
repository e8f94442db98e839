#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:+?]?=")


def add_path(digest, path):
    if os.path.isdir(path):
        for root, dirs, files in os.walk(path):
            dirs.sort()
            for name in sorted(files):
                add_path(digest, os.path.join(root, name))
        return
    if not os.path.isfile(path):
        sys.exit(f"stage: input {path} is missing")
    digest.update(f"file {path}\n".encode())
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)


def statements(path):
    if not os.path.isfile(path):
        sys.exit(f"stage: configuration {path} is missing")
    lines = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not pending and line.lstrip().startswith("#"):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = (pending + line).strip()
            pending = ""
            if line:
                lines.append(line)
    return lines


# a stage hashes the settings that it reads, so that a change to a later
# stage's setting keeps the earlier databases
def add_config(digest, path, only, skip):
    for line in statements(path):
        match = ASSIGNMENT.match(line)
        name = match.group(1) if match else None
        if only and name not in only:
            continue
        if skip and name in skip:
            continue
        digest.update(f"setting {' '.join(line.split())}\n".encode())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--config")
    parser.add_argument("--vars", default="")
    parser.add_argument("--skip-vars", default="")
    parser.add_argument("--times")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command")

    digest = hashlib.sha256()
    for path in args.input:
        add_path(digest, path)
    for value in args.value:
        digest.update(f"value {value}\n".encode())
    if args.config:
        add_config(digest, args.config, set(args.vars.split()), set(args.skip_vars.split()))
    wanted = digest.hexdigest()

    # a stage is redone when its inputs' content changed, whatever their dates
    stored = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            stored = handle.read().strip()
    missing = [path for path in args.output if not os.path.exists(path)]
    if stored == wanted and not missing:
        print(f"stage {args.name}: inputs unchanged, kept")
        return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    print(f"stage {args.name}: running", flush=True)
    start = time.monotonic()
    result = subprocess.run(command)
    seconds = time.monotonic() - start
    print(f"stage {args.name}: {seconds:.0f} s, exit code {result.returncode}", flush=True)
    if args.times:
        os.makedirs(os.path.dirname(os.path.abspath(args.times)), exist_ok=True)
        with open(args.times, "a") as handle:
            handle.write(f"{args.name}\t{seconds:.0f}\t{result.returncode}\n")
    if result.returncode != 0:
        print(f"stage {args.name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [path for path in args.output if not os.path.exists(path)]
    if missing:
        print(f"stage {args.name}: finished without {' '.join(missing)}", file=sys.stderr)
        return 1
    # the stamp is written only once the stage has left every output
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
