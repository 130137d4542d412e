#!/usr/bin/env python3
# ============================================================================
# handoff_activity.py   Gate-level SAIF of the virus and workload
# ============================================================================

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import time

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LIBERTY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE"]
LIBERTY_FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
                      "-Wno-MULTITOP", "-Wno-PINMISSING"]


def fail(message):
    print(f"activity: {message}")
    print("ACTIVITY FAIL")
    sys.exit(1)


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{os.path.basename(command[0])} failed with code {result.returncode}, see {log_path}")


parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/vsw_top.json")
parser.add_argument("--netlist", action="append", required=True, help="final netlist of a level (repeatable)")
parser.add_argument("--test", action="append", required=True, help="bench test to record (repeatable)")
parser.add_argument("--work", required=True, help="folder of the build and the logs")
parser.add_argument("--out", required=True, help="folder of the SAIF files")
parser.add_argument("--threads", type=int, default=3)
options = parser.parse_args()

started = time.monotonic()
design = json.load(open(options.design))
bench = design["bench"]
period_ns = design["clocks"][0]["period_ns"]
os.makedirs(options.work, exist_ok=True)
os.makedirs(options.out, exist_ok=True)

for path in options.netlist:
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")

# ============================================================================
# Cell models
# ============================================================================

# Sequential cells take the engineers' test models. Every other cell of the
# netlists gets a continuous assignment per output, written from the
# function of its Liberty pin at the typical corner.
test_models = sorted(glob.glob("tests/models/*.v"))
modelled = {os.path.splitext(os.path.basename(path))[0] for path in test_models}

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
defined = set()
masters = set()
for path in options.netlist:
    text = open(path).read()
    defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    masters.update(master for master, _ in instance_pattern.findall(text) if master != "module")
bench_modules = set()
for path in bench["files"]:
    bench_modules.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
needed = sorted(masters - defined - modelled - bench_modules)


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    starts = [(found.start(), found.group(1)) for found in re.finditer(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def cell_pins(body):
    pins = []
    for chunk in re.split(r"^\s*pin\s*\(", body, flags=re.M)[1:]:
        name = re.match(r"\s*(\w+)\s*\)", chunk).group(1)
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", chunk, re.M)
        function = re.search(r'^\s*function\s*:\s*"([^"]*)"', chunk, re.M)
        pins.append((name, direction.group(1) if direction else None, function.group(1) if function else None))
    return pins


def verilog_expression(function):
    expression = function.strip()
    if expression in ("0", "1"):
        return f"1'b{expression}"
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


wanted_files = set()
for master in needed:
    flavour = re.search(r"_ASAP7_75t_(\w+)$", master)
    if not flavour or flavour.group(1) not in LIBERTY_FLAVOURS:
        fail(f"cell {master} has no model and is not a kit standard cell")
    for group in LIBERTY_GROUPS:
        wanted_files.update(glob.glob(f"{PLATFORM_DIR}/lib/NLDM/asap7sc7p5t_{group}_"
                                      f"{LIBERTY_FLAVOURS[flavour.group(1)]}_TT_nldm_*.lib*"))

models = {}
for path in sorted(wanted_files):
    for name, body in liberty_cells(path):
        if name not in needed or name in models:
            continue
        pins = cell_pins(body)
        outputs = [(pin, function) for pin, direction, function in pins if direction == "output"]
        if not outputs or any(function is None for _, function in outputs):
            fail(f"cell {name} in {path} has an output without a function")
        ports = [f"input wire {pin}" for pin, direction, _ in pins if direction == "input"]
        ports += [f"output wire {pin}" for pin, _ in outputs]
        lines = [f"module {name} ({', '.join(ports)});"]
        lines += [f"  assign {pin} = {verilog_expression(function)};" for pin, function in outputs]
        lines.append("endmodule")
        models[name] = "\n".join(lines)

missing = [name for name in needed if name not in models]
if missing:
    fail(f"no model for {len(missing)} cells: {', '.join(missing[:8])}")

cells_path = os.path.join(options.work, "cells.v")
with open(cells_path, "w") as cells:
    cells.write("// generated by scripts/handoff_activity.py from the kit's Liberty, do not edit\n")
    cells.write("\n\n".join(models[name] for name in sorted(models)) + "\n")

# ============================================================================
# Bench on the final netlists
# ============================================================================

# The cells stay in the SAIF, because power analysis reads activity by cell
# pin. The package is left out: its constants would form a second root
# instance, which the SAIF readers reject.
package = [path for path in design["files"] if path.endswith("_pkg.sv")]
config_path = os.path.join(options.work, "activity.vlt")
with open(config_path, "w") as config:
    config.write("`verilator_config\n")
    for path in package:
        config.write(f'tracing_off -file "*{os.path.basename(path)}"\n')

wrapper_path = os.path.join(options.work, "activity_dump.sv")
with open(wrapper_path, "w") as wrapper:
    wrapper.write(f"""// generated by scripts/handoff_activity.py, do not edit
module activity_dump;

  {bench["top"]} u_bench ();

  initial begin
    string path;
    if (!$value$plusargs("saif=%s", path)) begin
      $fatal(1, "no +saif= file named");
    end
    $dumpfile(path);
    $dumpvars;
  end

endmodule
""")

build_dir = os.path.join(options.work, "obj")
binary = os.path.join(build_dir, "activity_bench")
build_started = time.monotonic()
run(["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), *VERILATOR_WARNINGS,
     "--trace-saif", "--trace-underscore", "--x-initial", "unique", "--x-assign", "unique",
     "-j", str(options.threads), "--top-module", "activity_dump", "--Mdir", build_dir, "-o", "activity_bench",
     "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
     config_path, *package, cells_path, *test_models, *options.netlist, *bench["files"], wrapper_path],
    os.path.join(options.work, "build.log"))
build_seconds = time.monotonic() - build_started

# ============================================================================
# Runs
# ============================================================================

scope = "activity_dump/u_bench/dut"
summary = {"period_ns": period_ns, "netlists": options.netlist, "scope": scope,
           "build_seconds": round(build_seconds), "runs": {}}
for test in options.test:
    saif_path = os.path.join(options.work, f"{test}.saif")
    log_path = os.path.join(options.work, f"{test}.log")
    for stale in (saif_path, os.path.join(options.out, f"{test}.saif.gz")):
        if os.path.exists(stale):
            os.remove(stale)
    run_started = time.monotonic()
    run([binary, "+verilator+seed+1", f"+test={test}", f"+saif={saif_path}", f"+period_ns={period_ns}"], log_path)
    log = open(log_path).read()
    if not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"^BENCH FAIL", log, re.M):
        fail(f"run {test} on the netlists did not pass, see {log_path}")
    if not os.path.isfile(saif_path) or os.path.getsize(saif_path) == 0:
        fail(f"run {test} wrote no SAIF")
    with open(saif_path) as saif:
        head = saif.read(4096)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    timescale = re.search(r"\(TIMESCALE\s+(\w+)\)", head)
    if not duration or not timescale:
        fail(f"{saif_path} has no duration or timescale")
    cycles = re.search(r"^FIGURE cycles (\d+)", log, re.M)
    summary["runs"][test] = {"saif": f"{test}.saif.gz", "duration": int(duration.group(1)),
                             "timescale": timescale.group(1),
                             "cycles": int(cycles.group(1)) if cycles else None,
                             "seconds": round(time.monotonic() - run_started)}
    print(f"activity: {test}: {duration.group(1)} x {timescale.group(1)}, "
          f"{summary['runs'][test]['cycles']} cycles, BENCH PASS on the netlists")

# ============================================================================
# Annotation by the timing tool
# ============================================================================

# Each SAIF is read back onto the linked netlists, as power analysis reads
# it, and the pins that it annotates are counted
flavours = sorted({LIBERTY_FLAVOURS[found.group(1)] for found in
                   (re.search(r"_ASAP7_75t_(\w+)$", master) for master in masters) if found})
libraries = []
for flavour in flavours:
    for group in LIBERTY_GROUPS + ["SEQ"]:
        libraries += sorted(glob.glob(f"{PLATFORM_DIR}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))[:1]
for macro in design["macros"]:
    if macro in defined:
        continue
    library = f"{PLATFORM_DIR}/lib/NLDM/{macro}.lib"
    if not os.path.isfile(library):
        fail(f"no Liberty for macro {macro}")
    libraries.append(library)

for test in options.test:
    saif_path = os.path.join(options.work, f"{test}.saif")
    script_path = os.path.join(options.work, f"annotate_{test}.tcl")
    with open(script_path, "w") as script:
        script.writelines(f"read_liberty {library}\n" for library in libraries)
        script.writelines(f"read_verilog {netlist}\n" for netlist in options.netlist)
        script.write(f"link_design {design['top']}\n")
        script.write(f"read_saif -scope {scope} {saif_path}\n")
        script.write("report_activity_annotation\n")
    log_path = os.path.join(options.work, f"annotate_{test}.log")
    run(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", script_path], log_path)
    log = open(log_path).read()
    errors = re.findall(r"^Error.*$", log, re.M)
    if errors:
        fail(f"the timing tool could not read the {test} SAIF: {errors[0]}")
    annotated = re.search(r"^saif\s+(\d+)\s*$", log, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", log, re.M)
    if not annotated or not unannotated:
        fail(f"no annotation count in {log_path}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    summary["runs"][test]["annotated_pins"] = int(annotated.group(1))
    summary["runs"][test]["pins"] = pins
    print(f"activity: {test}: {annotated.group(1)} of {pins} pins annotated "
          f"({100.0 * int(annotated.group(1)) / pins:.1f}%)")

    with open(saif_path, "rb") as source, \
            gzip.open(os.path.join(options.out, f"{test}.saif.gz"), "wb", compresslevel=6) as target:
        while block := source.read(1 << 20):
            target.write(block)

with open(os.path.join(options.out, "activity.json"), "w") as record:
    json.dump(summary, record, indent=2)
print(f"activity: build {build_seconds:.0f} s, total {time.monotonic() - started:.0f} s")
print("ACTIVITY PASS")
