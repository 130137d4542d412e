#!/usr/bin/env python3
# ============================================================================
# check_toggle.py   Virus against workload toggle rate per flop
# ============================================================================

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys
import time

LIMIT = 1.5

GROUPS = [
    ("edge units", ["vsw_tile_in", "vsw_edge", "vsw_edge_terms"]),
    ("encoders", ["vsw_enc"]),
    ("slot queues", ["vsw_oq", "vsw_slot_queue", "vsw_bank_arbiter"]),
    ("merge and write path", ["vsw_merge", "vsw_wcb", "vsw_drain", "vsw_axi_wr"]),
]
OTHERS = "others"

VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD"]


def fail(message):
    print(f"toggle: {message}")
    print("TOGGLE FAIL")
    sys.exit(1)


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        fail(f"{command[0]} failed with code {result.returncode}, see {log_path}")


# ============================================================================
# Design and bench files
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/vsw_top.json")
parser.add_argument("--out", default="build/checks/toggle")
parser.add_argument("--workload", default="workload", help="bench test taken as the sustained workload")
parser.add_argument("--virus", default="virus", help="bench test taken as the power virus")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--reuse", action="store_true", help="keep a bench binary built earlier in the same folder")
parser.add_argument("--summary", help="JSON record of the table (default: summary.json in --out)")
options = parser.parse_args()

started = time.monotonic()
design = json.load(open(options.design))
rtl_files = design["files"]
bench = design["bench"]
bench_files = bench["files"]
period_ns = design["clocks"][0]["period_ns"]

# Kit cells in the RTL have no model of their own, so the engineers' test models stand in
cell_models = sorted(glob.glob("tests/models/*.v") + glob.glob("tests/models/*.sv"))
if not cell_models:
    fail("no cell model in tests/models/ for the clock gate cell")

os.makedirs(options.out, exist_ok=True)
out = options.out

# ============================================================================
# Flops from the elaborated RTL
# ============================================================================

# A flop is every variable that is the target of a nonblocking assignment in
# an always_ff block of the design's RTL. The RTL is elaborated with SYNTHESIS
# defined, so the bookkeeping registers of assertions are left out. Each bit
# counts as one flop. SRAM contents are macros and their models are not
# counted.
elaborate_dir = os.path.join(out, "elaborate")
run(["verilator", "--json-only", *VERILATOR_WARNINGS, "-DSYNTHESIS", "--top-module", design["top"],
     "--Mdir", elaborate_dir, *cell_models, *rtl_files, *bench_files],
    os.path.join(out, "elaborate.log"))

tree = json.load(open(os.path.join(elaborate_dir, f"V{design['top']}.tree.json")))
meta = json.load(open(os.path.join(elaborate_dir, f"V{design['top']}.tree.meta.json")))
file_of_letter = {letter: entry["filename"] for letter, entry in meta["files"].items()}


def walk(node, visit, skip=()):
    if isinstance(node, dict):
        visit(node)
        for key, value in node.items():
            if key not in skip:
                walk(value, visit, skip)
    elif isinstance(node, list):
        for value in node:
            walk(value, visit, skip)


def target_variable(node):
    while node.get("type") != "VARREF":
        children = node.get("fromp") or node.get("lhsp") or node.get("exprp")
        if not children:
            return None
        node = children[0]
    return node["varp"]


modules = {}
flop_lines = collections.defaultdict(set)
flop_names = collections.defaultdict(set)
for module in tree["modulesp"]:
    name = module.get("origName", module["name"])
    variables = {}
    always_blocks = []
    cells = collections.Counter()

    def visit(node):
        kind = node.get("type")
        if kind == "VAR":
            variables[node["addr"]] = node
        elif kind == "ALWAYS" and node.get("keyword") == "always_ff":
            always_blocks.append(node)
        elif kind == "CELL":
            cells[node["modp"]] += 1

    walk(module, visit, skip=("pinsp", "paramsp"))

    targets = set()
    for block in always_blocks:
        def visit_assign(node):
            if node.get("type") == "ASSIGNDLY":
                target = target_variable(node["lhsp"][0])
                if target:
                    targets.add(target)
        walk(block, visit_assign)

    for address in targets:
        variable = variables.get(address)
        if variable is None:
            fail(f"{name}: a nonblocking assignment writes a variable outside its module")
        letter, position = variable["loc"].split(",", 1)
        source = file_of_letter[letter]
        if source not in rtl_files:
            continue
        flop_lines[source].add(int(position.split(":")[0]))
        flop_names[(source, int(position.split(":")[0]))].add(variable["origName"])

    modules[module["addr"]] = {"name": name, "cells": cells, "loc": module["loc"]}

# Instances per module, counted down the hierarchy from the top
instances = collections.Counter()
by_name = {entry["name"]: address for address, entry in modules.items()}


def count_instances(address, copies):
    instances[modules[address]["name"]] += copies
    for child, number in modules[address]["cells"].items():
        count_instances(child, copies * number)


count_instances(by_name[design["top"]], 1)
module_of_file = {}
for entry in modules.values():
    module_of_file[file_of_letter[entry["loc"].split(",")[0]]] = entry["name"]

# ============================================================================
# Bench build with toggle counters on the flops
# ============================================================================

# Toggle counters sit on the flop declarations alone. Counting every net
# makes the build several times slower and the extra points are discarded.
config_lines = ["`verilator_config"]
for source in rtl_files:
    lines = open(source).read().count("\n") + 1
    start = 1
    for line in sorted(flop_lines.get(source, ())) + [lines + 1]:
        if line > start:
            config_lines.append(f'coverage_off -file "*{source}" -lines {start}-{line - 1}')
        start = line + 1
for source in cell_models + bench_files:
    config_lines.append(f'coverage_off -file "*{source}"')
config_lines.append('coverage_off -file "*toggle_window.sv"')
config_path = os.path.join(out, "toggle.vlt")
with open(config_path, "w") as config:
    config.write("\n".join(config_lines) + "\n")

# The window wrapper clears the counters on the clock edge that accepts the
# bench's 200th primitive and saves them on the edge that accepts pass_end.
# It is written at run time because it reaches into the bench by name.
wrapper_path = os.path.join(out, "toggle_window.sv")
bench_top = bench["top"]
with open(wrapper_path, "w") as wrapper:
    wrapper.write(f"""// generated by scripts/check_toggle.py, do not edit
module toggle_window;

  {bench_top} u_bench ();

  bit     window_open   = 0;
  bit     window_closed = 0;
  longint window_cycles = 0;

  always @(posedge u_bench.clk) begin
    if (window_open && !window_closed) begin
      window_cycles++;
    end
  end

  always @(negedge u_bench.clk) begin
    if (!window_open && u_bench.steady_begin >= 0) begin
      $c("Verilated::threadContextp()->coveragep()->zero();");
      window_open = 1;
    end
    if (window_open && !window_closed && u_bench.pass_end_taken) begin
      $c("Verilated::threadContextp()->coveragep()->write(Verilated::threadContextp()->coverageFilename() + \\".window\\");");
      window_closed = 1;
      $display("TOGGLE window %0d cycles, first primitive at cycle %0d", window_cycles, u_bench.steady_begin);
    end
  end

endmodule
""")

build_dir = os.path.join(out, "obj")
binary = os.path.join(build_dir, "toggle_bench")

# Verilator 5.046 counts the toggles of a signal wider than 64 bits with an
# inner loop that runs past each 32-bit word, which adds a word's changes to
# the bits above it. A corrected copy of its coverage header in the build
# folder is found first, because the generated code includes it from there.
os.makedirs(build_dir, exist_ok=True)
verilator_root = subprocess.run(["verilator", "--getenv", "VERILATOR_ROOT"], capture_output=True,
                                text=True).stdout.strip()
header = open(os.path.join(verilator_root, "include", "verilated_cov.h")).read()
header = header.replace("j < width - i * VL_EDATASIZE;", "j < VL_EDATASIZE && j < width - i * VL_EDATASIZE;")
with open(os.path.join(build_dir, "verilated_cov.h"), "w") as corrected:
    corrected.write(header)
build_started = time.monotonic()
if not (options.reuse and os.path.exists(binary)):
    run(["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), *VERILATOR_WARNINGS,
         "-Wno-MULTITOP", "--coverage-toggle", "--coverage-max-width", "65536", "--x-initial", "unique",
         "--x-assign", "unique", "-j", str(options.threads), "--top-module", "toggle_window", "--Mdir", build_dir,
         "-o", "toggle_bench", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
         config_path, *cell_models, *rtl_files, *bench_files, wrapper_path],
         os.path.join(out, "build.log"))
build_seconds = time.monotonic() - build_started

# ============================================================================
# Runs
# ============================================================================

point_pattern = re.compile(r"\x01([^\x02]+)\x02([^\x01]*)")


def measure(test):
    counts_path = os.path.join(out, f"{test}.dat")
    window_path = counts_path + ".window"
    if os.path.exists(window_path):
        os.remove(window_path)
    log_path = os.path.join(out, f"{test}.log")
    run([binary, "+verilator+seed+1", f"+test={test}", f"+verilator+coverage+file+{counts_path}",
         f"+period_ns={period_ns}"], log_path)
    log = open(log_path).read()
    if not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"^BENCH FAIL", log, re.M):
        fail(f"run {test} did not pass, see {log_path}")
    window = re.search(r"^TOGGLE window (\d+) cycles", log, re.M)
    if not window or not os.path.exists(window_path):
        fail(f"run {test} has no steady window, see {log_path}")
    cycles = int(window.group(1))

    toggles = collections.Counter()
    bits = collections.defaultdict(set)
    hierarchy = collections.defaultdict(set)
    for line in open(window_path):
        if not line.startswith("C '"):
            continue
        key, count = line[3:].rsplit("' ", 1)
        fields = dict(point_pattern.findall(key))
        source = fields["f"]
        line_number = int(fields["l"])
        signal = fields["o"].rsplit(":", 1)[0]
        base = re.sub(r"(\[\d+\])+$", "", signal).split(".")[-1]
        if base not in flop_names.get((source, line_number), ()):
            continue
        toggles[source] += int(count)
        bits[source].add(signal)
        hierarchy[source].add(fields["h"])

    # Verilator keeps one counter per module for all its instances, so the
    # counts are totals over the instances.
    for source, names in hierarchy.items():
        if len(names) != 1:
            fail(f"{source}: counters are split over {len(names)} hierarchies, the instance count does not apply")
    return cycles, toggles, bits


runs_started = time.monotonic()
workload_cycles, workload_toggles, workload_bits = measure(options.workload)
virus_cycles, virus_toggles, virus_bits = measure(options.virus)
runs_seconds = time.monotonic() - runs_started

uncounted = []
for (source, line), names in sorted(flop_names.items()):
    for name in names:
        found = any(re.sub(r"(\[\d+\])+$", "", signal).split(".")[-1] == name
                    for signal in workload_bits.get(source, ()))
        if not found:
            uncounted.append(f"{name} ({source}:{line})")
if uncounted:
    fail(f"flops without toggle counters: {', '.join(uncounted)}")

# ============================================================================
# Report
# ============================================================================

group_of_module = {module: group for group, members in GROUPS for module in members}
group_names = [group for group, _ in GROUPS] + [OTHERS]


def totals(toggles, bits, cycles):
    result = {group: [0, 0] for group in group_names + ["whole design"]}
    for source, names in bits.items():
        module = module_of_file[source]
        copies = instances[module]
        group = group_of_module.get(module, OTHERS)
        for key in (group, "whole design"):
            result[key][0] += toggles[source]
            result[key][1] += len(names) * copies
    return {key: (value[0] / (value[1] * cycles) if value[1] else 0.0, value[1]) for key, value in result.items()}


workload = totals(workload_toggles, workload_bits, workload_cycles)
virus = totals(virus_toggles, virus_bits, virus_cycles)

print(f"toggle: steady windows of {workload_cycles} cycles ({options.workload}) "
      f"and {virus_cycles} cycles ({options.virus})")
print("toggle: rate is value changes per flop bit per clock cycle")
print()
print(f"{'Unit group':<22} {'Flop bits':>10} {options.workload:>10} {options.virus:>10} {'Ratio':>8}")
below_limit = []
weaknesses = []
summary = {"workload": options.workload, "virus": options.virus, "workload_cycles": workload_cycles,
           "virus_cycles": virus_cycles, "limit": LIMIT, "groups": []}
for group in group_names + ["whole design"]:
    rate_workload, flop_bits = workload[group]
    rate_virus, _ = virus[group]
    ratio = rate_virus / rate_workload if rate_workload > 0 else float("inf")
    mark = ""
    if ratio < LIMIT:
        mark = f"  below {LIMIT}"
        if group != "whole design":
            below_limit.append(group)
    if rate_virus < rate_workload and group != "whole design":
        weaknesses.append((group, rate_workload, rate_virus, ratio))
    summary["groups"].append({"group": group, "flop_bits": flop_bits, "workload": round(rate_workload, 4),
                              "virus": round(rate_virus, 4), "ratio": round(ratio, 3)})
    print(f"{group:<22} {flop_bits:>10} {rate_workload:>10.4f} {rate_virus:>10.4f} {ratio:>8.3f}{mark}")
print()
print("toggle: modules per group: " + "; ".join(f"{group}: {', '.join(members)}" for group, members in GROUPS)
      + "; others: the rest")
print(f"toggle: build {build_seconds:.0f} s, runs {runs_seconds:.0f} s, total {time.monotonic() - started:.0f} s")

# A group that the virus moves less than the workload does is listed, and
# the verdict still rests on the whole design, which the specification binds
whole_ratio = virus["whole design"][0] / workload["whole design"][0]
if below_limit:
    print(f"toggle: groups below {LIMIT}: {', '.join(below_limit)}")
for group, rate_workload, rate_virus, ratio in weaknesses:
    print(f"weakness: {group}: {options.virus} {rate_virus:.4f} is below {options.workload} "
          f"{rate_workload:.4f} per flop bit per cycle (ratio {ratio:.3f})")
summary["whole_ratio"] = round(whole_ratio, 3)
summary["weaknesses"] = [group for group, *_ in weaknesses]
with open(options.summary or os.path.join(out, "summary.json"), "w") as record:
    json.dump(summary, record, indent=2)
if whole_ratio < LIMIT:
    fail(f"whole-design ratio {whole_ratio:.3f} is below {LIMIT}")
print(f"toggle: whole-design ratio {whole_ratio:.3f}, at least {LIMIT}")
print("TOGGLE PASS")
