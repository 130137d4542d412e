#!/usr/bin/env python3
# ============================================================================
# check_reset.py   Four-state reset simulation of the control outputs
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from icarus_harness import run_harness  # noqa: E402

OUTPUT_COUNT = 10


def fail(text):
    print(f"RESET FAIL: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--out", default="build/checks/reset")
args = parser.parse_args()

run = run_harness(args.rtl, "tests/reset/vsw_reset_tb.sv", "vsw_reset_tb", args.out, fail)
run_log = os.path.join(args.out, "run.log")

# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------

output_pattern = re.compile(r"^RESET output (\S+) cleared_after (\d+) unknown_before (\d+) unknown (\d+) "
                            r"first_unknown (\d+) high_in_reset (\d+) first_high (\d+)$")
outputs = []
problems = []
finished = False
for line in run.stdout.splitlines():
    match = output_pattern.match(line)
    if match:
        outputs.append([match.group(1)] + [int(field) for field in match.groups()[1:]])
    elif line.startswith("RESET ERROR"):
        problems.append(line[len("RESET ERROR "):])
    elif line.startswith("RESET END"):
        finished = True
    elif line.startswith("ERROR"):
        problems.append(line)

print(f"{'Output':<16}{'Cleared after':>14}{'Unknown cycles':>16}{'High in reset':>15}")
misses = []
for name, cleared, before, unknown, first_unknown, high, first_high in outputs:
    print(f"{name:<16}{cleared:>14}{unknown:>16}{high:>15}")
    if unknown:
        misses.append(f"{name} unknown in {unknown} cycles from edge {first_unknown}")
    if high:
        misses.append(f"{name} not low in reset from edge {first_high}")

for problem in problems:
    print(f"error: {problem}")
for miss in misses:
    print(f"miss: {miss}")
if not finished:
    fail(f"the simulation did not finish, see {run_log}")
if problems:
    fail(f"{len(problems)} errors in the run, see {run_log}")
if len(outputs) != OUTPUT_COUNT:
    fail(f"{len(outputs)} outputs reported, {OUTPUT_COUNT} expected")
if not any(output[2] for output in outputs):
    fail("no output was unknown before reset, so the simulation did not start from X")
if misses:
    fail(f"{len(misses)} misses on {OUTPUT_COUNT} control outputs")
print(f"RESET PASS: {OUTPUT_COUNT} control outputs low in reset and known after it")
