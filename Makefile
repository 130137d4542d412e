# ============================================================================
# Makefile   Shelduck-VSW implementation targets
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 is added because it has no scan twin.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f flow/lib/stages.mk \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(ASAP7_DONT_USE)'

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

TILE_FLOW = $(FLOW) DESIGN_CONFIG=flow/vsw_tile/config.mk WORK_HOME=build/vsw_tile

.PHONY: tile-synth tile-floorplan tile-place tile-report

tile-synth:
	$(TILE_FLOW) synth

tile-floorplan:
	$(TILE_FLOW) floorplan

tile-place:
	$(TILE_FLOW) place

tile-report: tile-place
	$(TILE_FLOW) run RUN_SCRIPT=flow/lib/report.tcl RUN_LOG_NAME_STEM=report

include flow/vsw_top/top.mk

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

SIGNOFF_CORES ?= 4
TILE_RESULTS   = build/vsw_tile/results/asap7/vsw_tile/base
TOP_RESULTS    = build/vsw_top/results/asap7/vsw_top/base

.PHONY: test test-model test-docs test-checks test-bench early check-floorplan

test: test-model test-docs test-checks test-bench

# The project's own checks that need only the RTL, each with its bad input
test-checks: check-latency check-latency-selftest check-reset check-reset-selftest

test-model:
	python3 model/selftest.py

test-docs:
	python3 scripts/check_docs.py doc/*.rst runs/*.rst

test-bench:
	signoff run signoff/vsw_top.toml --only lock,design,bench,mutants \
	  --out build/signoff/vsw_top.test -j $(SIGNOFF_CORES)
	signoff run signoff/vsw_tile.toml --only lock,design,bench,mutants \
	  --out build/signoff/vsw_tile.test -j $(SIGNOFF_CORES)

# ----------------------------------------------------------------------------
# Early sign-off and floorplan targets
# ----------------------------------------------------------------------------

early: tile-place top-synth
	signoff run signoff/vsw_tile.toml --early $(TILE_RESULTS)/3_place.odb \
	  --out build/signoff/vsw_tile.early -j $(SIGNOFF_CORES)
	signoff run signoff/vsw_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff/vsw_top.early -j $(SIGNOFF_CORES)

# The check runs once on a bad input, a tile allowed to route above M6, and
# must reject it
check-floorplan: tile-place top-pins
	sed 's/MAX_ROUTING_LAYER = M6/MAX_ROUTING_LAYER = M7/' flow/vsw_tile/config.mk > build/vsw_tile/config_bad_layer.mk
	! FLOORPLAN_LEVEL=vsw_tile FLOORPLAN_ODB=$(TILE_RESULTS)/3_place.odb \
	  FLOORPLAN_START_ODB=$(TILE_RESULTS)/2_1_floorplan.odb \
	  FLOORPLAN_CONFIG=build/vsw_tile/config_bad_layer.mk \
	  openroad -python -exit scripts/check_floorplan.py > build/vsw_tile/check_bad_layer.log 2>&1
	grep -q "FLOORPLAN FAIL" build/vsw_tile/check_bad_layer.log
	FLOORPLAN_LEVEL=vsw_tile FLOORPLAN_ODB=$(TILE_RESULTS)/3_place.odb \
	  FLOORPLAN_START_ODB=$(TILE_RESULTS)/2_1_floorplan.odb \
	  FLOORPLAN_CONFIG=flow/vsw_tile/config.mk \
	  openroad -python -exit scripts/check_floorplan.py
	FLOORPLAN_LEVEL=vsw_top FLOORPLAN_ODB=$(TOP_RESULTS)/3_2_place_iop.odb \
	  FLOORPLAN_CONFIG=flow/vsw_top/config.mk \
	  openroad -python -exit scripts/check_floorplan.py

include scripts/checks.mk
include scripts/toggle.mk

# ----------------------------------------------------------------------------
# Pictures for runs/
# ----------------------------------------------------------------------------

.PHONY: pictures

pictures: tile-place top-place
	QT_QPA_PLATFORM=offscreen ODB=$(TILE_RESULTS)/3_place.odb PNG=runs/img/vsw_tile_placed.png WIDTH=900 \
	  openroad -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen ODB=$(TOP_RESULTS)/3_place.odb PNG=runs/img/vsw_top_placed.png WIDTH=900 \
	  openroad -exit scripts/layout_picture.tcl
