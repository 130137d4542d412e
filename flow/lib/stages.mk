# ============================================================================
# stages.mk   Block scripts as prerequisites of the flow stages
# ============================================================================

# Read after the stock Makefile. It rebuilds a stage when its PDN script
# changes, but not when a step hook or the shared procedures do.
FLOW_PROCEDURES = flow/lib/flow.tcl flow/lib/scan.tcl

$(RESULTS_DIR)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(FLOW_PROCEDURES)
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(FLOW_PROCEDURES)
$(RESULTS_DIR)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL) $(FLOW_PROCEDURES)
$(RESULTS_DIR)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(BLOCK_SDC) $(wildcard $(DESIGN_DIR)/clock_tree.tcl)
$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL)
