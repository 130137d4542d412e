# ============================================================================
# top.mk   Tile abstract and top-level flow targets
# ============================================================================

# Included by the Makefile, whose FLOW runs the stock flow with the common
# settings (threads, cells barred from use)

# ----------------------------------------------------------------------------
# Tile abstract
# ----------------------------------------------------------------------------

# The top works from the tile's placed database until the routed one exists
TILE_PLACED   = build/vsw_tile/results/asap7/vsw_tile/base/3_place.odb
TILE_ABSTRACT = build/vsw_tile/abstract
TILE_VIEWS    = $(TILE_ABSTRACT)/vsw_tile.lef \
                $(TILE_ABSTRACT)/vsw_tile_slow.lib \
                $(TILE_ABSTRACT)/vsw_tile_typical.lib \
                $(TILE_ABSTRACT)/vsw_tile_fast.lib

# One session per corner
ABSTRACT_SOURCES = $(TILE_PLACED) flow/vsw_tile/abstract.tcl constraints/vsw_tile_func.sdc
ABSTRACT_FLOW    = $(FLOW) DESIGN_CONFIG=flow/vsw_tile/config.mk WORK_HOME=build/vsw_tile \
                   TILE_DATABASE=$(TILE_PLACED) TILE_SDC=constraints/vsw_tile_func.sdc \
                   ABSTRACT_DIR=$(TILE_ABSTRACT) RUN_SCRIPT=flow/vsw_tile/abstract.tcl

$(TILE_ABSTRACT)/vsw_tile.lef $(TILE_ABSTRACT)/vsw_tile_slow.lib &: $(ABSTRACT_SOURCES)
	$(ABSTRACT_FLOW) ABSTRACT_CORNER=slow RUN_LOG_NAME_STEM=abstract_slow run

$(TILE_ABSTRACT)/vsw_tile_typical.lib: $(ABSTRACT_SOURCES)
	$(ABSTRACT_FLOW) ABSTRACT_CORNER=typical RUN_LOG_NAME_STEM=abstract_typical run

$(TILE_ABSTRACT)/vsw_tile_fast.lib: $(ABSTRACT_SOURCES)
	$(ABSTRACT_FLOW) ABSTRACT_CORNER=fast RUN_LOG_NAME_STEM=abstract_fast run

# The tile flow runs first, then the views are remade if it changed
.PHONY: tile-abstract
tile-abstract: tile-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TILE_VIEWS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_FLOW = $(FLOW) DESIGN_CONFIG=flow/vsw_top/config.mk WORK_HOME=build/vsw_top

.PHONY: top-synth top-floorplan top-pins top-place top-report

top-synth: tile-abstract
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

# Pins are placed after a first global placement of the cells, so the
# first database that holds every pin is 3_2_place_iop.odb
top-pins: top-floorplan
	$(TOP_FLOW) 3_2_place_iop

top-place: top-floorplan
	$(TOP_FLOW) place

top-report: top-place
	$(TOP_FLOW) run RUN_SCRIPT=flow/vsw_top/report.tcl RUN_LOG_NAME_STEM=report
