# ============================================================================
# check_slvt_swap.py   Tile database with half its cells swapped to SLVT
# ============================================================================

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--tile", default="build/vsw_tile/results/asap7/vsw_tile/base/3_place.odb")
parser.add_argument("--out", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.tile)
block = database.getChip().getBlock()

# Every second logic cell with an SLVT twin takes the twin, which has the
# same footprint, so the placement stays legal
swapped = 0
candidates = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if inst.getMaster().getType() != "CORE" or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if not (name.endswith("_L") or name.endswith("_R")):
        continue
    twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if twin is None:
        continue
    candidates += 1
    if candidates % 2 == 0 and inst.swapMaster(twin):
        swapped += 1

if swapped == 0:
    print("SLVT SWAP FAIL: no cell could be swapped")
    sys.exit(1)
odb.write_db(database, args.out)
print(f"SLVT SWAP: {swapped} of {candidates} cells swapped to SLVT in {args.out}")
