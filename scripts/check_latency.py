#!/usr/bin/env python3
# ============================================================================
# check_latency.py   Word latency from link handshake to buffer write
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

LIMIT_CYCLES = 16
EXPECTED_WORDS = 8
TIME_LIMIT_S = 60


def fail(text):
    print(f"LATENCY FAIL: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--out", default="build/checks/latency")
parser.add_argument("--limit", type=int, default=LIMIT_CYCLES)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The package goes first because every module imports it
package = os.path.join(args.rtl, "vsw_pkg.sv")
sources = [package] + sorted(path for path in glob.glob(os.path.join(args.rtl, "*.sv")) if path != package)
sources += sorted(glob.glob("tb/models/*.sv"))
sources += ["tests/models/ICGx2_ASAP7_75t_L.v", "tests/latency/vsw_latency_tb.sv"]
for path in sources:
    if not os.path.exists(path):
        fail(f"missing {path}")

image = os.path.join(args.out, "latency.vvp")
build_log = os.path.join(args.out, "build.log")
with open(build_log, "w") as log:
    built = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "vsw_latency_tb"] + sources,
                           stdout=log, stderr=subprocess.STDOUT)
if built.returncode != 0:
    fail(f"the harness does not build, see {build_log}")

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

run_log = os.path.join(args.out, "run.log")
try:
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=TIME_LIMIT_S)
except subprocess.TimeoutExpired:
    fail(f"the simulation ran past {TIME_LIMIT_S} s")
with open(run_log, "w") as log:
    log.write(run.stdout)
    log.write(run.stderr)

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
