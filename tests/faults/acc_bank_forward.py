# Bank faults against the unit test: broken forwards, and the reset value of the row marker output
# that sign-off's mutant check leaves as a survivor, since no port of the block shows it

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCE = ROOT / "rtl" / "acc_bank.sv"
FAULT_ROOT = ROOT / "build" / "unit" / "fault"

SELECTS = """\
            s3_from_s4    <= s2_valid && s2_hits_s3 && s3_kind == KIND_VOTE;
            s3_from_h1    <= s2_valid && !s2_hits_s3 && s2_hits_s4;
            s3_from_h2    <= s2_valid && !s2_hits_s3 && !s2_hits_s4 && s2_hits_h1;
            s3_from_macro <= s2_valid && !s2_hits_s3 && !s2_hits_s4 && !s2_hits_h1;
"""

DONE_RESET = """\
            done_row       <= '0;
            done_frame     <= 1'b0;
"""

# Each variant replaces the stage 2 forward selects, or the text given as its third item
VARIANTS = {
    "third_removed": (
        "no forward from the third update (the write of the read's own cycle)",
        """\
            s3_from_s4    <= s2_valid && s2_hits_s3 && s3_kind == KIND_VOTE;
            s3_from_h1    <= s2_valid && !s2_hits_s3 && s2_hits_s4;
            s3_from_h2    <= 1'b0;
            s3_from_macro <= s2_valid && !s2_hits_s3 && !s2_hits_s4;
""",
    ),
    "oldest_first": (
        "the forward prefers the oldest of the last three updates",
        """\
            s3_from_s4    <= s2_valid && !s2_hits_h1 && !s2_hits_s4 && s2_hits_s3 && s3_kind == KIND_VOTE;
            s3_from_h1    <= s2_valid && !s2_hits_h1 && s2_hits_s4;
            s3_from_h2    <= s2_valid && s2_hits_h1;
            s3_from_macro <= s2_valid && !s2_hits_s3 && !s2_hits_s4 && !s2_hits_h1;
""",
    ),
    "newest_removed": (
        "no forward from the newest update (stage 4 in the cycle of the add)",
        """\
            s3_from_s4    <= 1'b0;
            s3_from_h1    <= s2_valid && s2_hits_s4;
            s3_from_h2    <= s2_valid && !s2_hits_s4 && s2_hits_h1;
            s3_from_macro <= s2_valid && !s2_hits_s4 && !s2_hits_h1;
""",
    ),
    "done_row_reset": (
        "the row marker output done_row resets to 2 (a mutant that the bench runs leave alive, bit 1 of the reset value)",
        """\
            done_row       <= 7'd2;
            done_frame     <= 1'b0;
""",
        DONE_RESET,
    ),
}

SUMMARY = re.compile(r"^acc_bank: (PASS \((\d+) checks\)|FAIL \((\d+) of (\d+) checks\))$")
RUN = re.compile(r"^acc_bank: run (\w+)$")
PROGRESS = re.compile(r"^acc_bank: .* done at cycle .*$")
DETAIL = re.compile(r"^acc_bank: FAIL \S")
DETAIL_LIMIT = 5


def write_copy(name, replacement, original):
    text = SOURCE.read_text()
    if replacement == original:
        print(f"acc-bank-forward: variant {name} leaves the source as it is", flush=True)
        sys.exit(2)
    if text.count(original) != 1:
        print(f"acc-bank-forward: {SOURCE} does not hold the text that {name} replaces exactly once", flush=True)
        sys.exit(2)
    folder = FAULT_ROOT / name
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "acc_bank.sv"
    copy.write_text(text.replace(original, replacement))
    return folder, copy


def run_test(folder, copy):
    environment = dict(os.environ, ACC_BANK_RTL=str(copy), ACC_BANK_BUILD=str(folder))
    result = subprocess.run(["bash", str(ROOT / "tests" / "unit" / "run.sh")], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    (folder / "run.log").write_text(result.stdout)
    return result.returncode, result.stdout.splitlines()


parser = argparse.ArgumentParser(description="Run the acc_bank unit test on broken copies of the bank.")
parser.add_argument("--variant", choices=sorted(VARIANTS), action="append",
                    help="run only this variant (repeatable)")
arguments = parser.parse_args()

missed = []
broken = []
for name in arguments.variant or list(VARIANTS):
    description, replacement, *original = VARIANTS[name]
    folder, copy = write_copy(name, replacement, original[0] if original else SELECTS)
    print(f"acc-bank-forward: {name}, {description}, in {copy}", flush=True)

    # Run the unit test on the copy and read its summary lines
    code, lines = run_test(folder, copy)
    summaries = [SUMMARY.match(line) for line in lines]
    summaries = [match for match in summaries if match]

    # Print the phases and the first failed checks of each run
    run = "-"
    details = {}
    for line in lines:
        match = RUN.match(line)
        if match:
            run = match.group(1)
        elif PROGRESS.match(line) or SUMMARY.match(line):
            print(f"acc-bank-forward: {name}, {run}: {line}", flush=True)
        elif DETAIL.match(line):
            details.setdefault(run, []).append(line)
    for run, found in details.items():
        for line in found[:DETAIL_LIMIT]:
            print(f"acc-bank-forward: {name}, {run}: {line}", flush=True)
        if len(found) > DETAIL_LIMIT:
            print(f"acc-bank-forward: {name}, {run}: {len(found) - DETAIL_LIMIT} more failures printed "
                  f"in {folder / 'run.log'}", flush=True)

    # Caught only when a run ends on its FAIL line; a crash or a compile error proves nothing
    failed_runs = [match for match in summaries if match.group(3)]
    if code == 0 and summaries and not failed_runs:
        print(f"acc-bank-forward: {name}: MISSED, the unit test passes on the broken copy", flush=True)
        missed.append(name)
    elif code != 0 and failed_runs:
        print(f"acc-bank-forward: {name}: caught", flush=True)
    else:
        print(f"acc-bank-forward: {name}: the unit test did not run to its summary (code {code}), "
              f"see {folder / 'run.log'}", flush=True)
        broken.append(name)

if missed:
    print(f"acc-bank-forward: FAIL, missed {', '.join(missed)}", flush=True)
    sys.exit(1)
if broken:
    print(f"acc-bank-forward: FAIL, could not judge {', '.join(broken)}", flush=True)
    sys.exit(2)
print("acc-bank-forward: PASS, the unit test fails on every broken copy", flush=True)
