#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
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
    result = subprocess.run(command)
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
