# ============================================================================
# top.mk   Tile abstract and top-level flow targets
# ============================================================================

# Included by the Makefile, whose FLOW runs the stock flow with the common
# settings (threads, cells barred from use)

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# The top reads the views of the routed tile (tile-views in the Makefile)
.PHONY: tile-abstract
tile-abstract: tile-views

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_FLOW = $(FLOW) DESIGN_CONFIG=flow/vsw_top/config.mk WORK_HOME=build/vsw_top TILE_ABSTRACT=$(TILE_VIEW_DIR)

.PHONY: top-synth top-floorplan top-pins top-place top-cts top-route top-finish top-final top-report top-bumps top-eco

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

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

# Filled, extracted and streamed out, with the final netlist and timing, in
# the stock flow's base variant (FINISH in the Makefile keeps a GDS that is
# up to date)
top-finish: top-route
	@$(call FINISH,TOP_FLOW,$(TOP_RESULTS))

# The final top is the base variant after its repair on the routed database
# (below), remade when the routed top or the repair script changes
top-final: top-finish
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_FINAL_RESULTS)/6_final.odb \
	  $(TOP_FINAL_RESULTS)/6_final.gds

top-report: top-place
	$(TOP_FLOW) run RUN_SCRIPT=flow/vsw_top/report.tcl RUN_LOG_NAME_STEM=report

# Feed points for drop analysis, from the bump grid and the mesh, which the
# floorplan already holds
top-bumps: top-floorplan
	$(TOP_FLOW) run RUN_SCRIPT=scripts/bumps.py RUN_LOG_NAME_STEM=bumps \
	  BUMPS_TOML=signoff/vsw_top_bumps.toml

# ----------------------------------------------------------------------------
# Repair on the routed top
# ----------------------------------------------------------------------------

# Slew, setup and hold repair on the routed, extracted top in flow variant
# eco, then the stock final report and GDS of that variant. The sign-off,
# the views and the hand-off read this variant.
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco

TOP_ECO_SCRIPTS = flow/lib/eco.tcl flow/vsw_top/eco_clocks.tcl flow/vsw_top/eco_sinks.tcl flow/vsw_top/clock_tree.tcl

$(TOP_FINAL_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_ECO_SCRIPTS)
	mkdir -p $(foreach folder,objects logs reports results,build/vsw_top/$(folder)/asap7/vsw_top/eco)
	cp -r build/vsw_top/objects/asap7/vsw_top/base/. build/vsw_top/objects/asap7/vsw_top/eco/
	$(TOP_ECO_FLOW) ECO_DATABASE=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
	  ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=5 ECO_SLEW_MARGIN=10 \
	  ECO_PRE_REPAIR_TCL=flow/vsw_top/eco_clocks.tcl RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_eco run
	$(TOP_ECO_FLOW) do-6_report do-gds

# The repaired top's GDS holds the tile's GDS too, so it is merged again
# when the tile's GDS is newer, as the base variant's is (FINISH in the
# Makefile); the rule above merges it with every repair
$(TOP_FINAL_RESULTS)/6_final.gds: $(TOP_FINAL_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds
	$(TOP_ECO_FLOW) do-gds

top-eco: top-final
