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
export SDC_FILE      = constraints/vsw_top_func.sdc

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

# No regfile layout ships with the platform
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

export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macro_place.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pin_place.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/connect_supplies.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7
export PLACE_DENSITY        = 0.60

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 carry the bump mesh only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Per-layer resistance for every stage, M8 and M9 included
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/setup.tcl
