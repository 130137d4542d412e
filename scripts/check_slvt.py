# ============================================================================
# check_slvt.py   SLVT share of standard cells at each level
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_cells import is_logic_cell, load_block  # noqa: E402

LIMIT_PCT = 32.0
TILE_COUNT = 8
TILE_MASTER = "vsw_tile"


def fail(text):
    print(f"SLVT FAIL: {text}")
    sys.exit(1)


def load(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    return load_block(path)


def count(block):
    cells = 0
    slvt = 0
    tiles = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            tiles += master.getName() == TILE_MASTER
            continue
        if not is_logic_cell(master):
            continue
        cells += 1
        slvt += master.getName().endswith("_SL")
    return cells, slvt, tiles


parser = argparse.ArgumentParser()
parser.add_argument("--tile", default="build/vsw_tile/results/asap7/vsw_tile/base/3_place.odb")
parser.add_argument("--top", default="build/vsw_top/results/asap7/vsw_top/base/3_place.odb")
parser.add_argument("--limit", type=float, default=LIMIT_PCT)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

tile_cells, tile_slvt, _ = count(load(args.tile))
top_cells, top_slvt, tiles = count(load(args.top))
if tiles != TILE_COUNT:
    fail(f"{args.top} holds {tiles} instances of {TILE_MASTER}, {TILE_COUNT} expected")
if tile_cells == 0 or top_cells == 0:
    fail("a database holds no standard cells")

levels = [
    ("vsw_tile", tile_cells, tile_slvt),
    ("vsw_top", top_cells, top_slvt),
    ("all levels", top_cells + TILE_COUNT * tile_cells, top_slvt + TILE_COUNT * tile_slvt),
]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print(f"{'Level':<12}{'Cells':>9}{'SLVT':>9}{'Share':>9}")
misses = []
for name, cells, slvt in levels:
    share = 100.0 * slvt / cells
    print(f"{name:<12}{cells:>9}{slvt:>9}{share:>8.2f}%")
    if share > args.limit:
        misses.append(f"{name} {share:.2f}%")

if misses:
    fail(f"{', '.join(misses)} above the limit of {args.limit:g}%")
worst = max(100.0 * slvt / cells for _, cells, slvt in levels)
print(f"SLVT PASS: at most {worst:.2f}% of cells at every level, limit {args.limit:g}%")
