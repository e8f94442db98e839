#!/usr/bin/env python3
import argparse
import sys


def generated_block(lines):
    start = next((i for i, line in enumerate(lines) if line.startswith("sources.VDD")), None)
    if start is None or start + 1 >= len(lines) or not lines[start + 1].startswith("sources.VSS"):
        return None
    if start > 0 and lines[start - 1].startswith("# ") and "feed points" in lines[start - 1]:
        start -= 1
    end = next(i for i, line in enumerate(lines) if line.startswith("sources.VSS")) + 1
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--feeds", required=True, help="feed points as the flow writes them")
    parser.add_argument("--config", required=True, help="sign-off configuration that lists them under [power]")
    parser.add_argument("--check", action="store_true", help="only compare, and fail if they differ")
    args = parser.parse_args()

    feeds = open(args.feeds).read().splitlines()
    config = open(args.config).read().splitlines()
    new = generated_block(feeds)
    old = generated_block(config)
    if new is None or old is None:
        sys.exit(f"set_feeds: no sources.VDD and sources.VSS lines in {args.feeds if new is None else args.config}")
    wanted = feeds[new[0]:new[1]]
    if config[old[0]:old[1]] == wanted:
        print(f"set_feeds: {args.config} lists the feed points of {args.feeds}")
        return 0
    if args.check:
        print(f"set_feeds: {args.config} lists other feed points than {args.feeds}; run make feeds", file=sys.stderr)
        return 1
    config[old[0]:old[1]] = wanted
    with open(args.config, "w") as handle:
        handle.write("\n".join(config) + "\n")
    print(f"set_feeds: {args.config} now lists the feed points of {args.feeds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
