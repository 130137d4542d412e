# ============================================================================
# check_floorplan.py   Floorplan, pin, layer and scan targets of a level
# ============================================================================
#
# Run inside OpenROAD:  openroad -python -exit scripts/check_floorplan.py
# with FLOORPLAN_LEVEL (vsw_tile or vsw_top), FLOORPLAN_ODB (the placed design),
# FLOORPLAN_START_ODB (the floorplan before placement, for the starting
# utilization) and FLOORPLAN_CONFIG (the block's config.mk) in the environment.
# Exit status 1 on any miss.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_cells import is_logic_cell, load_block  # noqa: E402

# ----------------------------------------------------------------------------
# Targets of the specification (plan, sections 7 and 8)
# ----------------------------------------------------------------------------

TILE_ASPECT = 2.0
TILE_ASPECT_TOLERANCE = 0.02
TILE_UTILIZATION_PCT = 58.0
TILE_UTILIZATION_TOLERANCE_PCT = 1.0
TILE_TOP_LAYER = "M6"

TOP_TOP_LAYER = "M7"
TOP_CHANNEL_MAX_UM = 10.0
KEEPOUT_SIZE_UM = 40.0
TILE_COUNT = 8

# Pin sides of the top, by port name prefix
TOP_PIN_SIDES = [
    ("prim_", "west"),
    ("clk", "north"),
    ("rst_n", "west"),
    ("m_axi_", "east"),
    ("s_axil_", "north"),
    ("cfg_clk", "north"),
    ("cfg_rst_n", "north"),
    ("irq", "north"),
    ("scan_", "south"),
]

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

misses = []
passes = []


def judge(ok, text):
    if ok:
        passes.append(text)
    else:
        misses.append(text)


def config_value(path, name):
    pattern = re.compile(r"^\s*export\s+" + name + r"\s*[:?]?=\s*(\S+)")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                return found.group(1)
    return None


def pin_side(bterm, die):
    sides = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                sides.add("west")
            elif box.xMax() >= die.xMax():
                sides.add("east")
            elif box.yMin() <= die.yMin():
                sides.add("south")
            elif box.yMax() >= die.yMax():
                sides.add("north")
            else:
                sides.add("inside")
    return sides


def pin_layers(bterm):
    layers = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None:
                layers.add(layer.getName())
    return layers


def signal_bterms(block):
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        yield bterm


def layer_above(layer, limit):
    return LAYER_ORDER.index(layer) > LAYER_ORDER.index(limit)


# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

def check_supplies(block):
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    judge(not unconnected, f"every supply pin is connected ({len(unconnected)} unconnected: {unconnected[:5]})")


def check_macros(block):
    die = block.getDieArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box = inst.getBBox()
        judge(inst.isPlaced(), f"macro {inst.getName()} is placed")
        judge(die.xMin() <= box.xMin() and box.xMax() <= die.xMax()
              and die.yMin() <= box.yMin() and box.yMax() <= die.yMax(),
              f"macro {inst.getName()} lies inside the die")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a = first.getBBox()
            b = second.getBBox()
            overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
            judge(not overlap, f"macros {first.getName()} and {second.getName()} do not overlap")


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

def check_tile(block, config, start_block):
    microns = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = die.dx() / microns
    height = die.dy() / microns
    aspect = width / height
    judge(abs(aspect - TILE_ASPECT) <= TILE_ASPECT * TILE_ASPECT_TOLERANCE,
          f"tile aspect ratio {aspect:.3f} (die {width:.2f} x {height:.2f} um), target {TILE_ASPECT}")

    cell_area = 0.0
    core = start_block.getCoreArea()
    for inst in start_block.getInsts():
        master = inst.getMaster()
        if not is_logic_cell(master):
            continue
        cell_area += master.getWidth() * master.getHeight()
    core_area = core.dx() * core.dy()
    utilization = 100.0 * cell_area / core_area
    judge(abs(utilization - TILE_UTILIZATION_PCT) <= TILE_UTILIZATION_TOLERANCE_PCT,
          f"tile starting utilization {utilization:.1f}% of the core, target {TILE_UTILIZATION_PCT}%")

    top_layer = config_value(config, "MAX_ROUTING_LAYER")
    judge(top_layer == TILE_TOP_LAYER, f"tile MAX_ROUTING_LAYER {top_layer}, target {TILE_TOP_LAYER}")

    middle_low = die.xMin() + 0.2 * die.dx()
    middle_high = die.xMax() - 0.2 * die.dx()
    for bterm in signal_bterms(block):
        sides = pin_side(bterm, die)
        judge(sides == {"south"}, f"tile pin {bterm.getName()} on {sorted(sides)}, target south")
        for pin in bterm.getBPins():
            box = pin.getBBox()
            judge(middle_low <= box.xMin() and box.xMax() <= middle_high,
                  f"tile pin {bterm.getName()} within the middle 60% of the south edge")
        for layer in pin_layers(bterm):
            judge(not layer_above(layer, TILE_TOP_LAYER), f"tile pin {bterm.getName()} on {layer}")


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def check_top(block, config):
    microns = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "vsw_tile"]
    judge(len(tiles) == TILE_COUNT, f"top holds {len(tiles)} tiles, target {TILE_COUNT}")
    middle = (die.yMin() + die.yMax()) / 2
    upper = sorted((t for t in tiles if t.getBBox().yMin() >= middle), key=lambda t: t.getBBox().xMin())
    lower = sorted((t for t in tiles if t.getBBox().yMax() <= middle), key=lambda t: t.getBBox().xMin())
    judge(len(upper) == 4 and len(lower) == 4,
          f"tiles in rows: {len(upper)} above and {len(lower)} below the spine, target 4 and 4")
    for tile in upper:
        judge(tile.getOrient() == "R0", f"upper tile {tile.getName()} orientation {tile.getOrient()}, target R0")
    for tile in lower:
        judge(tile.getOrient() == "MX", f"lower tile {tile.getName()} orientation {tile.getOrient()}, target MX")

    keepouts = [b for b in block.getBlockages() if not b.isSoft()]
    keepout_boxes = []
    for blockage in keepouts:
        box = blockage.getBBox()
        if abs((box.xMax() - box.xMin()) / microns - KEEPOUT_SIZE_UM) < 0.5 and abs((box.yMax() - box.yMin()) / microns - KEEPOUT_SIZE_UM) < 0.5:
            keepout_boxes.append(box)
    judge(len(keepout_boxes) == 1, f"{len(keepout_boxes)} placement keep-out of {KEEPOUT_SIZE_UM} um square, target 1")
    routing_layers = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if keepout_boxes and box.xMin() <= keepout_boxes[0].xMin() and box.xMax() >= keepout_boxes[0].xMax() \
                and box.yMin() <= keepout_boxes[0].yMin() and box.yMax() >= keepout_boxes[0].yMax():
            routing_layers.add(box.getTechLayer().getName())
    missing = [layer for layer in LAYER_ORDER[:9] if layer not in routing_layers]
    judge(not missing, f"keep-out blocks every metal layer (missing: {missing})")
    if keepout_boxes and len(upper) == 4:
        box = keepout_boxes[0]
        judge(box.yMin() >= middle and upper[0].getBBox().xMax() <= box.xMin()
              and box.xMax() <= upper[1].getBBox().xMin(),
              "keep-out lies in the upper row between the first and second tiles from the west")

    for row_name, row in (("upper", upper), ("lower", lower)):
        for left, right in zip(row, row[1:]):
            gap = (right.getBBox().xMin() - left.getBBox().xMax()) / microns
            holds_keepout = any(left.getBBox().xMax() <= b.xMin() and b.xMax() <= right.getBBox().xMin()
                                for b in keepout_boxes)
            if holds_keepout:
                continue
            judge(gap <= TOP_CHANNEL_MAX_UM + 1e-6,
                  f"{row_name} channel {left.getName()} to {right.getName()} is {gap:.2f} um, limit {TOP_CHANNEL_MAX_UM}")

    top_layer = config_value(config, "MAX_ROUTING_LAYER")
    judge(top_layer == TOP_TOP_LAYER, f"top MAX_ROUTING_LAYER {top_layer}, target {TOP_TOP_LAYER}")

    for bterm in signal_bterms(block):
        name = bterm.getName()
        wanted = None
        for prefix, side in TOP_PIN_SIDES:
            if name.startswith(prefix):
                wanted = side
                break
        judge(wanted is not None, f"top pin {name} has a side in the specification")
        if wanted is None:
            continue
        sides = pin_side(bterm, die)
        judge(sides == {wanted}, f"top pin {name} on {sorted(sides)}, target {wanted}")

    spine_centre = (die.xMin() + die.xMax()) / 2
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getName().startswith("fake"):
            continue
        box = inst.getBBox()
        judge(box.yMin() > max(t.getBBox().yMax() for t in lower) and box.yMax() < min(t.getBBox().yMin() for t in upper),
              f"SRAM {inst.getName()} lies in the spine")
        pins_west = inst.getOrient() in ("R0", "MX")
        facing_centre = (box.xMin() > spine_centre) == pins_west
        judge(facing_centre or abs((box.xMin() + box.xMax()) / 2 - spine_centre) < 1,
              f"SRAM {inst.getName()} ({inst.getOrient()}) has its pins toward the spine centre")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
TILE_CHAINS = 4
TOP_TILE_CHAINS = 16
TOP_CFG_CHAIN = 16
PASS_THROUGH = ("BUF", "HB", "INV")


def is_sequential(master):
    return master.getName().startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))


def chain_successor(net):
    """The next chain element fed from a net, through buffers and inverters:
    a scan flop, a tile's scan input or a scan output port."""
    found = []
    seen = set()
    nets = [net]
    while nets:
        current = nets.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName(), None))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName() == SCAN_FLOP and pin == "SI":
                found.append(("flop", inst.getName(), inst))
            elif master.getName() == "vsw_tile" and pin.startswith("scan_in"):
                found.append(("tile", pin, inst))
            elif master.getName().startswith(PASS_THROUGH) and not master.isBlock():
                for other in inst.getITerms():
                    if other.isOutputSignal() and other.getNet() is not None:
                        nets.append(other.getNet())
    return found


def clock_port(inst):
    """The clock port that reaches a flop, through the tree and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return None
        net = None
        for iterm in driver.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A"):
                net = iterm.getNet()
    return None


def walk_chain(block, start_port, end_port, visited):
    """Flops of one chain in order, or None with a miss when it breaks."""
    bterm = block.findBTerm(start_port)
    net = bterm.getNet() if bterm else None
    flops = []
    for _ in range(100000):
        if net is None:
            judge(False, f"chain from {start_port} ends on an open net after {len(flops)} flops")
            return None
        successors = chain_successor(net)
        if len(successors) != 1:
            names = [name for _, name, _ in successors]
            judge(False, f"chain from {start_port} has {len(successors)} successors {names[:4]} after {len(flops)} flops")
            return None
        kind, name, inst = successors[0]
        if kind == "port":
            judge(name == end_port, f"chain from {start_port} ends at {name}, target {end_port}")
            return flops
        if kind == "tile":
            flops.append(inst)
            net = inst.findITerm(name.replace("scan_in", "scan_out")).getNet()
            continue
        if name in visited:
            judge(False, f"flop {name} sits in two chains")
            return None
        visited.add(name)
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
    judge(False, f"chain from {start_port} does not end")
    return None


def check_chains(block, level):
    sequential = [inst for inst in block.getInsts() if is_sequential(inst.getMaster())]
    plain = [inst.getName() for inst in sequential if inst.getMaster().getName() != SCAN_FLOP]
    judge(not plain, f"{len(plain)} flops without scan {plain[:3]}")

    visited = set()
    if level == "vsw_tile":
        lengths = []
        for chain in range(TILE_CHAINS):
            flops = walk_chain(block, f"scan_in[{chain}]", f"scan_out[{chain}]", visited)
            if flops is not None:
                lengths.append(len(flops))
        judge(len(lengths) == TILE_CHAINS and max(lengths) - min(lengths) <= 1,
              f"tile chain lengths {lengths}, target {TILE_CHAINS} chains of equal length")
    else:
        tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "vsw_tile"}
        for chain in range(TOP_TILE_CHAINS + 1):
            flops = walk_chain(block, f"scan_in[{chain}]", f"scan_out[{chain}]", visited)
            if flops is None:
                continue
            wanted = "cfg_clk" if chain == TOP_CFG_CHAIN else "clk"
            crossed = [f for f in flops if f.getMaster().getName() == "vsw_tile"]
            own = [f for f in flops if f.getMaster().getName() == SCAN_FLOP]
            clocks = {clock_port(f) for f in own}
            judge(clocks <= {wanted}, f"chain {chain} flops clocked by {sorted(map(str, clocks))}, target {wanted}")
            if chain == TOP_CFG_CHAIN:
                judge(not crossed, f"chain {chain} passes no tile")
                continue
            tile = f"u_tile{chain // 2}"
            judge([f.getName() for f in crossed] == [tile, tile],
                  f"chain {chain} passes {[f.getName() for f in crossed]}, target two chains of {tile}")
            judge(flops[:2] == crossed and len(own) > 0, f"chain {chain} passes its tile first, then {len(own)} top flops")
        judge(len(tiles) == TILE_COUNT, f"{len(tiles)} tiles in the chains")

    missing = [inst.getName() for inst in sequential if inst.getName() not in visited]
    judge(not missing, f"{len(missing)} flops in no chain {missing[:3]}")
    print(f"{level}: {len(visited)} flops in scan chains")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

level = os.environ.get("FLOORPLAN_LEVEL")
odb_path = os.environ.get("FLOORPLAN_ODB")
start_path = os.environ.get("FLOORPLAN_START_ODB", odb_path)
config_path = os.environ.get("FLOORPLAN_CONFIG")
if level not in ("vsw_tile", "vsw_top") or not odb_path or not config_path:
    print("FLOORPLAN FAIL: set FLOORPLAN_LEVEL, FLOORPLAN_ODB and FLOORPLAN_CONFIG")
    sys.exit(1)
for path in (odb_path, start_path, config_path):
    if not os.path.isfile(path):
        print(f"FLOORPLAN FAIL: missing {path}")
        sys.exit(1)


chip_block = load_block(odb_path)
check_supplies(chip_block)
check_macros(chip_block)
if level == "vsw_tile":
    check_tile(chip_block, config_path, load_block(start_path))
else:
    check_top(chip_block, config_path)
check_chains(chip_block, level)

for text in misses:
    print(f"miss: {text}")
print(f"{level}: {len(passes)} floorplan items met, {len(misses)} missed")
print("FLOORPLAN PASS" if not misses and passes else "FLOORPLAN FAIL")
sys.exit(0 if not misses and passes else 1)
