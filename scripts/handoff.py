#!/usr/bin/env python3
# ============================================================================
# handoff.py   Hand-off folder of both levels and its manifest
# ============================================================================

import argparse
import datetime
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

CORNERS = ["slow", "typical", "fast"]


def fail(message):
    print(f"handoff: {message}")
    print("HANDOFF FAIL")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="hand-off folder, which must hold the IR maps already")
parser.add_argument("--level", nargs=4, action="append", required=True,
                    metavar=("NAME", "VARIANT", "RESULTS", "VIEWS"),
                    help="a level, its flow variant, its results folder and its views folder")
parser.add_argument("--signoff", required=True, help="folder of the sign-off runs and their logs")
parser.add_argument("--activity", required=True, help="folder of the SAIF files and activity.json")
parser.add_argument("--cases", default="tests/cases", help="folder of the bench's test inputs")
parser.add_argument("--test", action="append", required=True, help="bench run whose vectors and SAIF go along")
options = parser.parse_args()

out = options.out
entries = []


def add(destination, source, run):
    target = os.path.join(out, destination)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(need(source), target)
    entries.append({"file": destination, "source": source, "run": run})


# ============================================================================
# Commit
# ============================================================================

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
if commit.returncode != 0:
    fail("git rev-parse HEAD failed")
changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
if changes.returncode != 0:
    fail("git status failed")
revision = commit.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")

# ============================================================================
# Levels
# ============================================================================

levels = []
for name, variant, results, views in options.level:
    stage = f"flow variant {variant}, stage 6_final"
    config_path = need(f"signoff/{name}.toml")
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)

    # Sign-off verdict and drop figures, from the run that judged this GDS
    log_path = need(os.path.join(options.signoff, f"{name}.log"))
    verdicts = re.findall(r"^SIGNOFF \w+.*$", open(log_path).read(), re.M)
    if not verdicts:
        fail(f"{log_path} holds no SIGNOFF verdict")
    report_path = need(os.path.join(options.signoff, name, "report.json"))
    report = json.load(open(report_path))
    figures = report.get("figures", {})
    for key in ("ir_drop_pct", "ir_drop_mv", "power_mw"):
        if key not in figures:
            fail(f"{report_path} has no figure {key}")
    gds = need(os.path.join(results, "6_final.gds"))
    for database in (gds, need(os.path.join(results, "6_final.odb"))):
        judged = report.get("inputs", {}).get(database)
        if judged is None:
            fail(f"{report_path} does not list {database} among its inputs")
        if judged != sha256(database):
            fail(f"{database} is not the one that {report_path} judged")

    # Layout, netlist and parasitics
    add(f"{name}/{name}.gds", gds, stage)
    add(f"{name}/{name}.v", os.path.join(results, "6_final.v"), stage)
    add(f"{name}/{name}.spef", os.path.join(results, "6_final.spef"), stage)

    # Abstract and timing models
    add(f"{name}/{name}.lef", os.path.join(views, f"{name}.lef"), f"abstract of {stage}")
    libraries = {}
    for corner in CORNERS:
        source = os.path.join(views, f"{name}_{corner}.lib")
        add(f"{name}/{name}_{corner}.lib", source, f"timing model of {stage} with its SPEF")
        text = open(source).read(200000)
        libraries[corner] = {}
        for key in ("nom_process", "nom_voltage", "nom_temperature"):
            found = re.search(rf"\b{key}\s*:\s*([\w.\-]+)", text)
            if not found:
                fail(f"{source} states no {key}")
            libraries[corner][key] = found.group(1)

    # Constraints by mode
    modes = []
    for mode in config.get("mode", []):
        sdc_files = mode["sdc"] if isinstance(mode["sdc"], list) else [mode["sdc"]]
        if len(sdc_files) != 1:
            fail(f"{config_path}: mode {mode['name']} has {len(sdc_files)} SDC files, one is handed over")
        add(f"{name}/{name}_{mode['name']}.sdc", sdc_files[0], "constraints in the repository")
        modes.append(mode["name"])
    if not modes:
        fail(f"{config_path} names no mode")

    # Drop maps of each supply net
    ir_folder = os.path.join(options.signoff, name, "ir")
    nets = sorted(file[:-len(".voltage.csv")] for file in os.listdir(ir_folder) if file.endswith(".voltage.csv")) \
        if os.path.isdir(ir_folder) else []
    if not nets:
        fail(f"{ir_folder} holds no voltage file")
    for net in nets:
        picture = f"{name}/ir/{name}_ir_{net}.png"
        if not os.path.isfile(os.path.join(out, picture)):
            fail(f"{os.path.join(out, picture)} is missing, the IR maps are drawn before the manifest")
        entries.append({"file": picture, "source": os.path.join(ir_folder, f"{net}.voltage.csv"),
                        "run": f"drop map of sign-off run {os.path.join(options.signoff, name)}"})
        voltages = os.path.join(out, f"{name}/ir/{net}.voltage.csv.gz")
        with open(need(os.path.join(ir_folder, f"{net}.voltage.csv")), "rb") as source, \
                gzip.open(voltages, "wb", compresslevel=6) as target:
            shutil.copyfileobj(source, target)
        entries.append({"file": f"{name}/ir/{net}.voltage.csv.gz",
                        "source": os.path.join(ir_folder, f"{net}.voltage.csv"),
                        "run": f"sign-off run {os.path.join(options.signoff, name)}"})

    levels.append({"level": name, "flow_variant": variant, "stage": "6_final", "results": results,
                   "views": views, "signoff": verdicts[-1], "ir_drop_pct": figures["ir_drop_pct"],
                   "ir_drop_mv": figures["ir_drop_mv"], "power_mw": figures["power_mw"],
                   "power_run": config.get("power", {}).get("workload", "the sign-off default"),
                   "liberty": libraries, "modes": modes, "supply_nets": nets})

# ============================================================================
# Vectors and activity
# ============================================================================

activity_path = need(os.path.join(options.activity, "activity.json"))
activity = json.load(open(activity_path))
for test in options.test:
    folder = os.path.join(options.cases, test)
    files = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
    if not files:
        fail(f"{folder} holds no test input")
    for file in files:
        add(f"vectors/{test}/{file}", os.path.join(folder, file), f"bench input of +test={test}")
    if test not in activity.get("runs", {}):
        fail(f"{activity_path} has no run {test}")
    add(f"activity/{test}.saif.gz", os.path.join(options.activity, f"{test}.saif.gz"),
        f"bench run +test={test} on the final netlists of every level")

# ============================================================================
# Manifest
# ============================================================================

for entry in entries:
    path = os.path.join(out, entry["file"])
    entry["bytes"] = os.path.getsize(path)
    entry["sha256"] = sha256(path)

notes = [
    "Each level has one SPEF, extracted from its final database at the kit's single extraction corner "
    "(the platform's OpenRCX rules hold one corner), and it serves the slow, typical and fast views alike.",
    "The Liberty views are timing models of the final database with its SPEF, one session per corner, and "
    "the LEF is the abstract written with the slow view.",
    f"The SAIF files come from the bench on the final netlists of every level (the tiles inside the top), "
    f"with the SRAM models, over the whole run at the core clock's period of {activity['period_ns']} ns. "
    f"Their scope is {activity['scope']}, and their times are in units of each file's TIMESCALE. "
    + " ".join(f"Read back by the timing tool, the {test} SAIF annotates {run['annotated_pins']} of "
               f"{run['pins']} pins." for test, run in activity["runs"].items()),
    "The IR maps and voltage files are those of the sign-off run named for each level, at the power of the "
    "level's power run, and that run judged the GDS handed over here.",
]

manifest = {"design": "vsw_top", "commit": revision,
            "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
            "levels": levels, "activity": activity, "files": entries, "notes": notes}
with open(os.path.join(out, "manifest.json"), "w") as stream:
    json.dump(manifest, stream, indent=2)

lines = ["Shelduck-VSW hand-off", "", f"Commit   {revision}", f"Written  {manifest['written']}", ""]
lines.append(f"{'Level':<10} {'Variant':<8} {'Stage':<8} {'Power run':<11} {'Power':>10} {'IR drop':>9}  "
             f"Sign-off verdict")
for level in levels:
    lines.append(f"{level['level']:<10} {level['flow_variant']:<8} {level['stage']:<8} {level['power_run']:<11} "
                 f"{level['power_mw']:>7.2f} mW {level['ir_drop_pct']:>8.3f}%  {level['signoff']}")
lines.append("")
lines.append(f"{'Corner':<8} {'Level':<10} {'Process':>8} {'Voltage':>8} {'Temp':>6}")
for level in levels:
    for corner, conditions in level["liberty"].items():
        lines.append(f"{corner:<8} {level['level']:<10} {conditions['nom_process']:>8} "
                     f"{conditions['nom_voltage']:>8} {conditions['nom_temperature']:>6}")
lines.append("")
width = max(len(entry["file"]) for entry in entries)
lines.append(f"{'File':<{width}} {'Bytes':>11}  {'SHA-256':<64}  Run")
for entry in entries:
    lines.append(f"{entry['file']:<{width}} {entry['bytes']:>11}  {entry['sha256']}  {entry['run']}")
lines.append("")
lines.append("Notes")
lines += [f"- {note}" for note in notes]
with open(os.path.join(out, "MANIFEST.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")

print(f"handoff: {len(entries)} files, {sum(entry['bytes'] for entry in entries)} bytes, commit {revision}")
for level in levels:
    print(f"handoff: {level['level']}: {level['signoff']}")
print("HANDOFF PASS")
