#!/usr/bin/env python3
# ============================================================================
# check_latency.py   Word latency from link handshake to buffer write
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from icarus_harness import run_harness  # noqa: E402

LIMIT_CYCLES = 16
EXPECTED_WORDS = 8


def fail(text):
    print(f"LATENCY FAIL: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--out", default="build/checks/latency")
parser.add_argument("--limit", type=int, default=LIMIT_CYCLES)
args = parser.parse_args()

run = run_harness(args.rtl, "tests/latency/vsw_latency_tb.sv", "vsw_latency_tb", args.out, fail)
run_log = os.path.join(args.out, "run.log")

# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------

word_pattern = re.compile(r"^LATENCY tile (\d+) bin (\d+) local (\d+) bank (\d+) position (\d+) cycles (\d+)$")
words = []
problems = []
finished = False
for line in run.stdout.splitlines():
    match = word_pattern.match(line)
    if match:
        words.append([int(field) for field in match.groups()])
    elif line.startswith("LATENCY ERROR"):
        problems.append(line[len("LATENCY ERROR "):])
    elif line.startswith("LATENCY END"):
        finished = True
    elif line.startswith("ERROR"):
        problems.append(line)

print(f"{'Tile':>4}  {'Bin':>3}  {'Local':>5}  {'Bank':>4}  {'Position':>8}  {'Cycles':>6}")
for tile, bin_index, local, bank, position, cycles in words:
    print(f"{tile:>4}  {bin_index:>3}  {local:>5}  {bank:>4}  {position:>8}  {cycles:>6}")

for problem in problems:
    print(f"error: {problem}")
if not finished:
    fail(f"the simulation did not finish, see {run_log}")
if problems:
    fail(f"{len(problems)} errors in the run, see {run_log}")
if len(words) != EXPECTED_WORDS:
    fail(f"{len(words)} words measured, {EXPECTED_WORDS} expected")

worst = max(word[5] for word in words)
if worst > args.limit:
    fail(f"worst {worst} cycles over {len(words)} words, limit {args.limit}")
print(f"LATENCY PASS: worst {worst} cycles over {len(words)} words, limit {args.limit}")
