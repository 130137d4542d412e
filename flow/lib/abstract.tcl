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

# The model gives each input one setup and one hold value, taken at a sharp
# edge, since the constraints were read without a driving cell. In the
# fifth top run the tile's grant input saw 187 ps of slew, and flat timing
# read that path 55.7 ps worse than the view did (top routing run). Each
# input but the clocks therefore states the slew for which the view holds,
# as max_transition, which the level above repairs to and its sign-off
# checks.
set max_input_slew 60.0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set handle [open $directory/${design}_$corner.lib]
set text   [read $handle]
close $handle
set limited 0
set result  ""
set start   0
foreach {match name} [regexp -all -inline -indices {pin\("([^"]+)"\) \{\s*direction : input;} $text] {
  set pin [string range $text {*}$name]
  append result [string range $text $start [lindex $match 1]]
  if {$pin ni $clock_ports} {
    append result "\n      max_transition : $max_input_slew;"
    incr limited
  }
  set start [expr {[lindex $match 1] + 1}]
}
append result [string range $text $start end]
if {!$limited} {
  error "abstract.tcl: no input pin found in the $corner view to give a slew limit"
}
set handle [open $directory/${design}_$corner.lib w]
puts -nonewline $handle $result
close $handle
puts "Inputs given a slew limit of $max_input_slew ps in the $corner view: $limited"

# The outline, pins and obstructions are the same at every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $directory/$design.lef
}
