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

# The routed, extracted top is repaired in four stages, each in a flow
# variant of its own with its final report (top closure runs):
#   eco_round1  clock tree edits on the extracted wires (eco_clocks.tcl),
#               clock-gate enables with logic of their own
#               (eco_enables.tcl), slew, setup and hold repair, routed
#               again
#   eco_round2  late port registers taken higher up the tree again
#               (eco_ports.tcl, tolerance TOP_ROUND2_PORT_TOLERANCE in ps),
#               crowded clock leaves given a larger buffer
#               (eco_leaves.tcl, both through eco_round2.tcl),
#               slew, setup and hold repair on round 1's extracted wires,
#               routed again with the unchanged clock wires kept
#   eco_round3  slew, setup and hold repair on round 2's extracted wires,
#               with no clock edit, routed again with the clock wires
#               kept: round 2 repairs hold on estimates of the leaves
#               that it splits, and the routed leaves can move a
#               register's arrival by a few ps
#   eco         threshold swaps on round 3's extracted wires, which change
#               no wire, then the GDS
# The sign-off, the views and the hand-off read variant eco.
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco

TOP_PORT_SCRIPTS = flow/lib/timing_update.tcl flow/vsw_top/eco_ports.tcl flow/vsw_top/tree_edits.tcl flow/vsw_top/clock_tree.tcl
TOP_ECO_SCRIPTS  = flow/lib/eco.tcl flow/vsw_top/eco_clocks.tcl flow/vsw_top/eco_sinks.tcl flow/vsw_top/eco_enables.tcl \
                   $(TOP_PORT_SCRIPTS)
TOP_ECO_MARGINS  = ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=5 ECO_SLEW_MARGIN=10 ECO_ROUTE_ATTEMPTS=3
TOP_ROUND2_SCRIPTS = flow/vsw_top/eco_round2.tcl flow/vsw_top/eco_leaves.tcl
TOP_ROUND2_PORT_TOLERANCE = 30
TOP_VT_MARGINS   = ECO_VT_SETUP_MARGIN=3 ECO_VT_HOLD_GUARD=10 ECO_VT_HOLD_MARGIN=3 ECO_VT_PASSES=8
TOP_ROUND_RESULTS = build/vsw_top/results/asap7/vsw_top/eco_round

# Folders of a repair variant, with the base variant's objects
define TOP_ECO_VARIANT
	mkdir -p $(foreach folder,objects logs reports results,build/vsw_top/$(folder)/asap7/vsw_top/$(1))
	cp -r build/vsw_top/objects/asap7/vsw_top/base/. build/vsw_top/objects/asap7/vsw_top/$(1)/
endef

# Repair round N (eco.tcl in variant eco_roundN) on the final database and
# parasitics in RESULTS, with the round's own settings, then its report
# $(call TOP_ECO_ROUND,N,RESULTS,SETTINGS)
define TOP_ECO_ROUND
	$(call TOP_ECO_VARIANT,eco_round$(1))
	$(TOP_FLOW) FLOW_VARIANT=eco_round$(1) ECO_DATABASE=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef \
	  $(TOP_ECO_MARGINS) $(3) RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_eco run
	$(TOP_FLOW) FLOW_VARIANT=eco_round$(1) do-6_report
endef

$(TOP_ROUND_RESULTS)1/6_final.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_ECO_SCRIPTS)
	$(call TOP_ECO_ROUND,1,$(TOP_RESULTS),ECO_PRE_REPAIR_TCL=flow/vsw_top/eco_clocks.tcl)

$(TOP_ROUND_RESULTS)2/6_final.odb: $(TOP_ROUND_RESULTS)1/6_final.odb flow/lib/eco.tcl $(TOP_PORT_SCRIPTS) $(TOP_ROUND2_SCRIPTS)
	$(call TOP_ECO_ROUND,2,$(TOP_ROUND_RESULTS)1,ECO_PRE_REPAIR_TCL=flow/vsw_top/eco_round2.tcl \
	  TOP_ECO_PORT_TOLERANCE=$(TOP_ROUND2_PORT_TOLERANCE))

$(TOP_ROUND_RESULTS)3/6_final.odb: $(TOP_ROUND_RESULTS)2/6_final.odb flow/lib/eco.tcl
	$(call TOP_ECO_ROUND,3,$(TOP_ROUND_RESULTS)2,)

$(TOP_FINAL_RESULTS)/6_final.odb: $(TOP_ROUND_RESULTS)3/6_final.odb flow/lib/eco_vt.tcl flow/lib/timing_update.tcl
	$(call TOP_ECO_VARIANT,eco)
	$(TOP_ECO_FLOW) ECO_DATABASE=$(TOP_ROUND_RESULTS)3/6_final.odb ECO_SPEF=$(TOP_ROUND_RESULTS)3/6_final.spef \
	  $(TOP_VT_MARGINS) RUN_SCRIPT=flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=5_eco_vt run
	$(TOP_ECO_FLOW) do-6_report do-gds

# The repaired top's GDS holds the tile's GDS too, so it is merged again
# when the tile's GDS is newer, as the base variant's is (FINISH in the
# Makefile); the rule above merges it with every repair
$(TOP_FINAL_RESULTS)/6_final.gds: $(TOP_FINAL_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds
	$(TOP_ECO_FLOW) do-gds

top-eco: top-final
