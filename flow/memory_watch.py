#!/usr/bin/env python3
# Peak memory of one job

# The resident memory of the whole process tree is summed at each sample, because a sign-off run forks
# its checks in parallel and GNU time's -v reports only the largest single process. With --trace, a
# sample of the tree's and the machine's memory is appended every --trace-every seconds, from which the
# schedule of make signoff is set.

import argparse
import os
import signal
import subprocess
import sys
import time


def read_meminfo():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, rest = line.split(":", 1)
            values[key] = int(rest.split()[0])
    return values["MemTotal"], values["MemAvailable"]


def process_table():
    parents = {}
    resident = {}
    names = {}
    page_kb = os.sysconf("SC_PAGE_SIZE") // 1024
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{pid}/statm") as handle:
                pages = int(handle.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        close = stat.rfind(")")
        names[pid] = stat[stat.find("(") + 1:close]
        parents[pid] = int(stat[close + 2:].split()[1])
        resident[pid] = pages * page_kb
    return parents, resident, names


def tree_of(root, parents):
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    found = []
    stack = [root]
    while stack:
        pid = stack.pop()
        if pid in parents:
            found.append(pid)
        stack.extend(children.get(pid, []))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--log", required=True, help="file to append the summary line to")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("--trace", help="file to append a sample to every --trace-every seconds")
    parser.add_argument("--trace-every", type=float, default=60.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    # start the job and pass signals on
    start = time.time()
    job = subprocess.Popen(command)
    for number in (signal.SIGINT, signal.SIGTERM):
        signal.signal(number, lambda signum, frame: job.send_signal(signum))

    # sample until the job ends
    tree_peak_kb = 0
    tree_peak_at = 0.0
    single_peak_kb = 0
    single_peak_name = "-"
    machine_peak_kb = 0
    total_kb, _ = read_meminfo()
    gib = 1024.0 * 1024.0
    trace = open(args.trace, "a") if args.trace else None
    traced_at = None
    while job.poll() is None:
        parents, resident, names = process_table()
        members = tree_of(job.pid, parents)
        tree_kb = sum(resident[pid] for pid in members)
        if tree_kb > tree_peak_kb:
            tree_peak_kb = tree_kb
            tree_peak_at = time.time() - start
        for pid in members:
            if resident[pid] > single_peak_kb:
                single_peak_kb = resident[pid]
                single_peak_name = names[pid]
        total_kb, available_kb = read_meminfo()
        machine_peak_kb = max(machine_peak_kb, total_kb - available_kb)
        now = time.time()
        if trace and (traced_at is None or now - traced_at >= args.trace_every):
            traced_at = now
            trace.write(f"{args.label}\t{now - start:.0f} s\ttree {tree_kb / gib:.1f} GiB\t"
                        f"machine {(total_kb - available_kb) / gib:.1f} GiB\n")
            trace.flush()
        time.sleep(args.interval)
    if trace:
        trace.close()
    status = job.returncode
    elapsed = time.time() - start

    # append the summary
    line = (f"{args.label}\tstatus {status}\t{elapsed:.0f} s\t"
            f"tree peak {tree_peak_kb / gib:.1f} GiB at {tree_peak_at:.0f} s\t"
            f"largest process {single_peak_name} {single_peak_kb / gib:.1f} GiB\t"
            f"machine peak {machine_peak_kb / gib:.1f} of {total_kb / gib:.1f} GiB\n")
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    with open(args.log, "a") as handle:
        handle.write(line)
    sys.stderr.write("memory: " + line)
    return status if status >= 0 else 128 - status


if __name__ == "__main__":
    sys.exit(main())
