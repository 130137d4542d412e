# ============================================================================
# config.mk   Flow settings of the top level
# ============================================================================

export DESIGN_NAME = vsw_top
export PLATFORM    = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The tile enters as its Liberty cell, so none of its RTL is read here
export VERILOG_FILES = $(addprefix rtl/, \
                         vsw_pkg.sv \
                         vsw_clock_gate.sv \
                         vsw_top.sv \
                         vsw_link_in.sv \
                         vsw_bcast.sv \
                         vsw_merge.sv \
                         vsw_wcb.sv \
                         vsw_wcb_ram.sv \
                         vsw_drain.sv \
                         vsw_cfg.sv \
                         vsw_cfg_cmd.sv \
                         vsw_ptr.sv \
                         vsw_ptr_ram.sv \
                         vsw_axi_wr.sv)
export SDC_FILE      = constraints/vsw_top_flow.sdc
export BLOCK_SDC     = $(SDC_FILE)

# The flow constraints name no period themselves, so synthesis takes it
# from the functional ones
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/.*-period\s+([0-9.]+).*/\1/p' \
                                   constraints/vsw_top_func.sdc | head -1)

# The stock Verilog reader takes no package import in a module header
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Libraries, macros and corners
# ----------------------------------------------------------------------------

# LVT comes first, so flops, ties and clock buffers are LVT
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

TILE_ABSTRACT = build/vsw_tile/abstract
SRAM_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# The SRAMs have a typical view only, which serves both corners
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_ABSTRACT)/vsw_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_ABSTRACT)/vsw_tile_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_ABSTRACT)/vsw_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_ABSTRACT)/vsw_tile_fast.lib

# Typical views serve the top's own hand-off view at that corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_ABSTRACT)/vsw_tile_typical.lib

# The tile's layout comes from its own flow. No regfile layout ships with
# the platform.
TILE_GDS = build/vsw_tile/results/asap7/vsw_tile/base/6_final.gds
export ADDITIONAL_GDS  = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Same mapping as the tile: no stock adder map, flops from the LVT library
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export DFF_LIB_FILE   = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two rows of four tiles face the spine. The keep-out gap holds the 40 um
# sensor keep-out with 2 um to each tile, the channels are the plain gaps
# between the other tiles of a row, and the margin keeps pin escapes and row
# ends clear of the tiles. Sizes in um, snapped to the grids in floorplan.tcl.
export TOP_SPINE_HEIGHT  = 50
export TOP_KEEPOUT_SIZE  = 40
export TOP_KEEPOUT_GAP   = 44
export TOP_CHANNEL_WIDTH = 10
export TOP_EDGE_MARGIN   = 5.4

export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/netlist.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macro_place.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The link's and the AXI4 master's registers are held to bands of the
# spine at their pin edges during global placement (widths in um), and the
# bands are lifted before legalization. The grant registers are placed at
# the tiles' pins and held there until then.
#
# The AXI4 master's registers gather at their band's west edge. At 110 um
# that edge stood in front of the pins of u_tile3 and u_tile7 and filled the
# spine's horizontal tracks there, so nets went round through the die's
# margins, where the repair's buffers find no row. The 45 um band ends east
# of those pins.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/regions.tcl
export PRE_GLOBAL_PLACE_TCL         = $(DESIGN_DIR)/pin_registers.tcl
export PRE_DETAIL_PLACE_TCL         = $(DESIGN_DIR)/regions_release.tcl
export TOP_LINK_REGION_WIDTH        = 80
export TOP_AXI_REGION_WIDTH         = 45

export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pin_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/connect_supplies.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7
export PLACE_DENSITY        = 0.60

# The placer's step bound. With the stock 1.05 the top diverged once the
# AXI4 band had finished spreading (GPL-0324) and fell back to a snapshot
# that was not spread; 1.02 converges (release runs, second run of the
# reset fixes).
export MAX_PLACE_STEP_COEF  = 1.02

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAMs' clock pins are held back from the tree builder and hung on the
# register tree after it. The tiles stay with the builder, which reads
# their insertion delay from the views. Timing is repaired in the hook,
# once the port delays follow the tree.
export PRE_CTS_TCL            = $(DESIGN_DIR)/cts_prepare.tcl

# The spine's registers are sparse away from the centre. With the builder's
# own 50 um leaf clusters, leaf wires there ran long, were buffered again
# after the tree and clocked 37 registers 100 to 170 ps late. Leaves of 20
# um keep every free register within 110 ps at the slow corner. Macro
# leaves of up to four tiles across 279 um left the tiles' clock pins with
# up to 193 ps of slew at the typical corner in the third top run's
# sign-off, so every tile gets a leaf of its own.
#
# The builder's branch nets each drive up to 15 leaf buffers over about
# 170 um. With BUFx24 leaves their inputs saw up to 132 ps at the slow
# corner and the leaves spread from 58 ps early to 41 ps late. BUFx8
# leaves load the branches less: 115 ps at most, and the mean register
# arrival fell from 614 to 592 ps, though the spread stayed near 95 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 20 \
                  -macro_clustering_size 2 -macro_clustering_max_diameter 30 \
                  -sink_clustering_buffer BUFx8_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# The tree scripts take a register onto a nearer leaf beyond the first
# reach, and feed an edit from higher up only within the second (um)
export TOP_CLOCK_LEAF_REACH = 25
export TOP_CLOCK_FEED_REACH = 60

export POST_CTS_TCL           = $(DESIGN_DIR)/cts.tcl

# The repair stage on the routed top (eco_sinks.tcl) feeds a clock buffer
# whose input sees more than the first slew (ps, slow corner) through a
# repeater; moves the registers beyond the reach (um) from their buffer,
# on nets whose register pins see more than the second slew, to a buffer
# of their own; and clocks a grant register later while its setup slack is
# under the target (ps), keeping the last figure's hold slack (ps); and
# feeds port registers later than their mean by more than the tolerance
# (ps, slow corner) from higher up the tree
export TOP_ECO_BUFFER_SLEW  = 100
export TOP_ECO_SINK_REACH   = 20
export TOP_ECO_SINK_SLEW    = 60
export TOP_ECO_SKEW_TARGET  = 35
export TOP_ECO_SKEW_HOLD    = 15
export TOP_ECO_PORT_TOLERANCE = 35

# The first repair round gives every clock gate whose enable has less setup
# slack than this (ps, slow corner) a copy of the enable's logic of its own
# (eco_enables.tcl). It is the flow's setup margin: the enable of broadcast
# copy 2's gate ended between +4.6 and -4.1 ps in four repair chains.
export TOP_ECO_ENABLE_SLACK = 25

# Margins cover the drift from each repair to the next stage that repairs
# again, as the seventh top run measured it: setup lost 23 ps and hold 25
# to 38 ps from global route to the extracted base variant, whose long
# clock feeds the tree scripts now avoid
export SETUP_SLACK_MARGIN     = 25
export HOLD_SLACK_MARGIN      = 10

# The metrics' path reports do not end once scan_en, an input ahead of the
# clock gates, is free and port delays refer to a register's clock pin
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 carry the bump mesh only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Per-layer resistance for every stage, M8 and M9 included
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/setup.tcl

# Layer adjustments for the router alone, after placement
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route.tcl

# Detailed routing stops after 20 passes, so that a run that does not
# converge still ends with a layout whose remaining markers are reported.
# The first top run had 14,307 markers after its first pass and 8,172 within
# its second (top routing run).
export DETAILED_ROUTE_END_ITERATION = 20

# Rows are filled after routing with plain fillers only: decap cells placed
# then can break spacing to the routed wires, and the static drop that is
# signed off does not need them. The platform appends each further Vt's
# fillers and decaps to the list, hence the override. Each Vt in use needs
# its own fillers, since the filler must match the implant of the rows it
# closes (DPL-0050 on SLVTN otherwise).
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                             FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final.tcl
