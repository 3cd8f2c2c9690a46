#!/usr/bin/env python3
# Wait until the machine has a given amount of memory available, and has kept it for a while

# make signoff starts the 138 MHz revision's sign-off run once the base's run has passed its peak: a
# full run peaks at 22 to 26 GiB in its timing sessions and first DRC decks, and then holds about
# 12 GiB while its last DRC deck runs alone for up to an hour (run 28). The available memory is
# MemAvailable of /proc/meminfo, read every --interval seconds, and it must stay at --need GiB or more
# for --settle seconds in a row, so that a dip between two decks does not count. The script exits
# 0 once that holds, and 1 if /proc/meminfo cannot be read.

import argparse
import sys
import time


def available_gib():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1024 / 1024
    raise ValueError("no MemAvailable line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--need", type=float, required=True, help="GiB that must stay available")
    parser.add_argument("--settle", type=float, default=300.0, help="seconds it must hold")
    parser.add_argument("--interval", type=float, default=10.0)
    parser.add_argument("--label", default="wait_memory")
    args = parser.parse_args()

    start = time.time()
    held_since = None
    while True:
        try:
            available = available_gib()
        except (OSError, ValueError) as error:
            print(f"{args.label}: cannot read /proc/meminfo: {error}", file=sys.stderr)
            return 1
        now = time.time()
        if available >= args.need:
            if held_since is None:
                held_since = now
            if now - held_since >= args.settle:
                print(f"{args.label}: {available:.1f} GiB available for {args.settle:.0f} s, "
                      f"after {now - start:.0f} s of waiting")
                return 0
        else:
            held_since = None
        time.sleep(args.interval)


if __name__ == "__main__":
    sys.exit(main())
