# ============================================================================
# icarus_harness.py   Build and run a design harness in Icarus
# ============================================================================

import glob
import os
import subprocess

TIME_LIMIT_S = 60


def run_harness(rtl, harness, top, out, fail):
    """Build the RTL with the harness and return the simulation's output."""
    os.makedirs(out, exist_ok=True)

    # The package goes first because every module imports it
    package = os.path.join(rtl, "vsw_pkg.sv")
    sources = [package] + sorted(path for path in glob.glob(os.path.join(rtl, "*.sv")) if path != package)
    sources += sorted(glob.glob("tb/models/*.sv"))
    sources += ["tests/models/ICGx2_ASAP7_75t_L.v", harness]
    for path in sources:
        if not os.path.exists(path):
            fail(f"missing {path}")

    image = os.path.join(out, f"{top}.vvp")
    build_log = os.path.join(out, "build.log")
    with open(build_log, "w") as log:
        built = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", top] + sources,
                               stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        fail(f"the harness does not build, see {build_log}")

    try:
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {TIME_LIMIT_S} s")
    with open(os.path.join(out, "run.log"), "w") as log:
        log.write(run.stdout)
        log.write(run.stderr)
    return run
