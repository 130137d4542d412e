#!/usr/bin/env python3
# ============================================================================
# ir_hotspots.py   Static IR drop hot spots of one level
# ============================================================================

import argparse
import collections
import csv
import math
import os
import re
import sys
import tomllib

import numpy

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_BUFFER_MASTER = re.compile(r"^(BUF|CKINV|INV|CLKBUF)")
CLOCK_BUFFER_NAME = re.compile(r"^(clkbuf|clkload)")

# Hot-spot rule
FRACTION = 0.8
BIN = 1.0
MINIMUM_AREA = 2.0

# Macros within this distance are named beside a hot spot
REACH = 10.0


def fail(message):
    sys.exit(f"IR HOTSPOTS FAIL: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description="List the static IR drop hot spots of a level from its sign-off voltage files.")
    parser.add_argument("--level", required=True, help="level name, such as vsw_top")
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for ir_drop_pct, macro LEF and bumps")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro of the level (repeatable)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="supply nets to read")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

def read_config(path):
    """The lowest ir_drop_pct, the macros' LEF files and the feed points of
    each net, from a sign-off configuration and the files that it includes."""
    lefs, limits, sources = [], [], {}
    pending = [path]
    while pending:
        name = pending.pop()
        if not os.path.exists(name):
            fail(f"{name} is missing")
        with open(name, "rb") as stream:
            config = tomllib.load(stream)
        words = {key: str(value) for key, value in config.get("vars", {}).items()}
        words.update({key: os.environ.get(key, "") for key in ("PDK_ROOT", "FLOW_HOME")})

        def expand(text):
            return re.sub(r"\$\{?(\w+)\}?", lambda found: words.get(found.group(1), found.group(0)), text)

        includes = config.get("include", [])
        pending += [expand(item) for item in ([includes] if isinstance(includes, str) else includes)]
        for macro in config.get("macro", []):
            given = macro.get("lef", [])
            lefs += [expand(item) for item in ([given] if isinstance(given, str) else given)]
        if "ir_drop_pct" in config.get("limits", {}):
            limits.append(float(config["limits"]["ir_drop_pct"]))
        for net, points in config.get("power", {}).get("sources", {}).items():
            sources.setdefault(net, []).extend((float(x), float(y)) for _, x, y in points)
    if not limits:
        fail(f"{path} and its includes give no ir_drop_pct")
    return min(limits), lefs, sources


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        with open(path, errors="replace") as stream:
            text = stream.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size and re.search(r"\bCLASS\s+BLOCK\b", body):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def section(text, name, path):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"{path} has no {name} section")
    return int(found.group(1)), found.group(2)


def read_def(path, sizes):
    """Die box, master by instance, macro boxes, placement keep-outs and the
    instances on clock nets, all in um."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path, errors="replace") as stream:
        text = stream.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"{path} gives no units or die area")
    units = float(units.group(1))
    die = tuple(float(value) / units for value in die.groups())

    # Components
    count, body = section(text, "COMPONENTS", path)
    masters, macros = {}, {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body, re.M):
        name = name.replace("\\", "")
        masters[name] = master
        if STANDARD_CELL.search(master):
            continue
        if master not in sizes:
            fail(f"{path}: no LEF size for macro {name} ({master})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = float(x) / units, float(y) / units
        macros[name] = (left, bottom, left + width, bottom + height)
    if len(masters) != count:
        fail(f"{path} declares {count} components and places {len(masters)}")

    # Keep-outs
    keepouts = set()
    if re.search(r"^BLOCKAGES\s", text, re.M):
        _, body = section(text, "BLOCKAGES", path)
        for box in re.findall(r"PLACEMENT[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            keepouts.add(tuple(float(value) / units for value in box))

    # Clock nets
    _, body = section(text, "NETS", path)
    on_clock = set()
    for net in re.findall(r"^\s*-\s+\S+(.*?);", body, re.M | re.S):
        if "+ USE CLOCK" in net:
            for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", net.split("+", 1)[0]):
                on_clock.add(instance.replace("\\", ""))
    return die, masters, macros, sorted(keepouts), on_clock


# ----------------------------------------------------------------------------
# Voltages
# ----------------------------------------------------------------------------

def supply_of(log_path):
    if not os.path.exists(log_path):
        fail(f"{log_path} is missing")
    with open(log_path, errors="replace") as stream:
        found = re.search(r"^Supply voltage\s*:\s*([-+0-9.eE]+)\s*V\s*$", stream.read(), re.M)
    if not found:
        fail(f"{log_path} states no supply voltage")
    return float(found.group(1))


def read_voltages(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    names, points, volts = [], [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}:1: header {header} is not {','.join(COLUMNS)}")
        for row in reader:
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError(f"{len(row)} fields")
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
                if not all(math.isfinite(value) for value in (x, y, volt)):
                    raise ValueError("not a finite number")
            except ValueError as error:
                fail(f"{path}:{reader.line_num}: unparsed line {','.join(row)!r} ({error})")
            names.append(row[0].replace("\\", ""))
            points.append((x, y))
            volts.append(volt)
    if not volts:
        fail(f"{path} holds no voltage")
    return names, numpy.array(points), numpy.array(volts)


# ----------------------------------------------------------------------------
# Hot spots
# ----------------------------------------------------------------------------

def hot_spots(die, points, drops, threshold):
    """Edge-connected areas of bins whose worst drop is over the threshold,
    with the bin index of every point."""
    columns = int(math.ceil((die[2] - die[0]) / BIN))
    rows = int(math.ceil((die[3] - die[1]) / BIN))
    column = numpy.clip(((points[:, 0] - die[0]) / BIN).astype(int), 0, columns - 1)
    row = numpy.clip(((points[:, 1] - die[1]) / BIN).astype(int), 0, rows - 1)
    worst = numpy.zeros((rows, columns))
    numpy.maximum.at(worst, (row, column), drops)
    hot = worst > threshold

    label = numpy.zeros((rows, columns), dtype=int)
    areas = []
    for start in zip(*numpy.nonzero(hot)):
        if label[start]:
            continue
        label[start] = len(areas) + 1
        queue, members = collections.deque([start]), []
        while queue:
            here = queue.popleft()
            members.append(here)
            for step_row, step_column in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                there = (here[0] + step_row, here[1] + step_column)
                if 0 <= there[0] < rows and 0 <= there[1] < columns and hot[there] and not label[there]:
                    label[there] = len(areas) + 1
                    queue.append(there)
        areas.append(members)
    return areas, label[row, column]


def distance(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0.0)
    dy = max(other[1] - box[3], box[1] - other[3], 0.0)
    return math.hypot(dx, dy)


def surroundings(box, die, macros, keepouts, feeds):
    """Where a hot spot lies: inside or between the macros, the macros within
    reach, each keep-out's distance and the nearest feed point of its net."""
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    words = []
    inside = [name for name, other in macros.items()
              if other[0] <= centre[0] <= other[2] and other[1] <= centre[1] <= other[3]]
    if inside:
        words.append(f"inside {inside[0]}")
    elif macros:
        above = [(other[1] - centre[1], name) for name, other in macros.items()
                 if other[1] >= centre[1] and other[0] <= centre[0] <= other[2]]
        below = [(centre[1] - other[3], name) for name, other in macros.items()
                 if other[3] <= centre[1] and other[0] <= centre[0] <= other[2]]
        if above and below:
            words.append(f"between {min(above)[1]} and {min(below)[1]}")
        else:
            words.append("not between two macros")
    beside = sorted((distance(box, other), name) for name, other in macros.items()
                    if name not in inside and distance(box, other) <= REACH)
    words += [f"{name} {gap:.1f} um" for gap, name in beside]
    for other in keepouts:
        words.append(f"keep-out {distance(box, other):.1f} um")
    if feeds is not None and len(feeds):
        nearest = numpy.min(numpy.hypot(feeds[:, 0] - centre[0], feeds[:, 1] - centre[1]))
        words.append(f"feed {nearest:.1f} um")
    edge = min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])
    words.append(f"die edge {edge:.1f} um")
    return ", ".join(words)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    limit, config_lefs, sources = read_config(arguments.config)
    sizes = macro_sizes(config_lefs + arguments.lef)
    die, masters, macros, keepouts, on_clock = read_def(
        os.path.join(arguments.signoff, "layout", "final.def"), sizes)

    # Supply from the power net's report
    folder = os.path.join(arguments.signoff, "ir")
    levels = {net: supply_of(os.path.join(folder, f"{net}.log")) for net in arguments.nets}
    supply = max(levels.values())
    if supply <= 0:
        fail(f"no net of {', '.join(arguments.nets)} reports a supply above 0 V")
    threshold = FRACTION * limit / 100.0 * supply
    print(f"{arguments.level}: supply {supply:g} V, limit {limit:g}%, hot above {1e3 * threshold:.3f} mV"
          f" ({100 * FRACTION:g}% of the limit) over at least {MINIMUM_AREA:g} um2 of {BIN:g} um bins")

    total = 0
    for net in arguments.nets:
        names, points, volts = read_voltages(os.path.join(folder, f"{net}.voltage.csv"))
        unknown = [name for name in names if name not in masters]
        if unknown:
            fail(f"{net}: {len(unknown)} instances are not in the layout, first {unknown[0]}")
        if len(set(names)) != len(masters):
            fail(f"{net}: {len(set(names))} instances have a voltage, the layout places {len(masters)}")

        # A power net drops below its supply and a ground net rises above 0 V
        drops = levels[net] - volts if levels[net] > 0 else volts
        worst = int(numpy.argmax(drops))
        print(f"{net}: worst {1e3 * drops[worst]:.3f} mV ({100 * drops[worst] / supply:.3f}%) at {names[worst]}"
              f" ({points[worst][0]:.2f}, {points[worst][1]:.2f}), {100 * 1.25 * drops[worst] / supply:.3f}%"
              f" at 1.25 times, {len(volts)} points")

        areas, member = hot_spots(die, points, drops, threshold)
        feeds = numpy.array(sources[net]) if net in sources else None
        listed = []
        for index, bins in enumerate(areas, start=1):
            area = len(bins) * BIN * BIN
            if area < MINIMUM_AREA:
                continue
            rows = [row for row, _ in bins]
            columns = [column for _, column in bins]
            box = (die[0] + min(columns) * BIN, die[1] + min(rows) * BIN,
                   die[0] + (max(columns) + 1) * BIN, die[1] + (max(rows) + 1) * BIN)
            inside = numpy.nonzero(member == index)[0]
            cells = [names[i] for i in inside if not PHYSICAL_ONLY.match(masters[names[i]])]
            clock_buffers = [name for name in cells if CLOCK_BUFFER_NAME.match(name)
                             or (name in on_clock and CLOCK_BUFFER_MASTER.match(masters[name]))]
            common = collections.Counter(STANDARD_CELL.sub("", masters[name]) for name in cells).most_common(3)
            peak = float(drops[inside].max())
            listed.append((peak, box, area, cells, clock_buffers, common))

        listed.sort(key=lambda spot: -spot[0])
        print(f"{net}: {len(listed)} hot spots")
        for peak, box, area, cells, clock_buffers, common in listed:
            kinds = ", ".join(f"{master} {count}" for master, count in common) or "none"
            print(f"  {net}  box {box[0]:7.1f} {box[1]:6.1f} {box[2]:7.1f} {box[3]:6.1f}  area {area:5.1f} um2"
                  f"  worst {1e3 * peak:6.3f} mV {100 * peak / supply:6.3f}%  cells {len(cells):4d}"
                  f"  clock buffers {len(clock_buffers):3d}  masters {kinds}"
                  f"  at {surroundings(box, die, macros, keepouts, feeds)}")
        total += len(listed)
    print(f"IR HOTSPOTS {arguments.level}: {total} hot spots")


if __name__ == "__main__":
    main()
