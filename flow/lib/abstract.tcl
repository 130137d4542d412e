# ============================================================================
# abstract.tcl   Block abstract: LEF and one corner's Liberty
# ============================================================================

# Run once per corner (VIEW_CORNER slow, typical or fast), each in a
# session of its own. With several corners loaded, every view gets the slow
# clock-to-output, and the hold checks against the block one level up go
# blind. The typical view serves power and drop analysis.
set design    $::env(DESIGN_NAME)
set corner    $::env(VIEW_CORNER)
set directory $::env(VIEW_DIR)
set libraries [dict create slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([dict get $libraries $corner]) {
  read_liberty $library
}
read_db $::env(VIEW_DATABASE)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The model would add a port's driving cell into every arc, the clock
# port's too, so the constraints are read without set_driving_cell. The
# level above times its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# A placed block has no extracted parasitics yet, so its wires are estimated
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

file mkdir $directory
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $directory/${design}_$corner.lib

# The outline, pins and obstructions are the same at every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $directory/$design.lef
}
