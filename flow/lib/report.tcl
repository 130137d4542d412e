# ============================================================================
# report.tcl   Placed timing, outline and cell count of a block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] flow.tcl]

load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set setup_slack [sta::worst_slack -corner slow -max]
set setup_tns   [sta::total_negative_slack -corner slow -max]
set hold_slack  [sta::worst_slack -corner fast -min]

# ----------------------------------------------------------------------------
# Outline and cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set cells [standard_cells]
set slvt  0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts ""
puts [format "%-26s %s" "Block" $::env(DESIGN_NAME)]
puts [format "%-26s %.1f ps" "Setup slack, slow corner" $setup_slack]
puts [format "%-26s %.1f ps" "Setup TNS, slow corner" $setup_tns]
puts [format "%-26s %.1f ps" "Hold slack, fast corner" $hold_slack]
puts [format "%-26s %.3f x %.3f um" "Die" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts [format "%-26s %.3f x %.3f um" "Core" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "%-26s %.1f%%" "Utilization" [expr {100.0 * [cell_area] / $core_area}]]
puts [format "%-26s %d" "Cells" [llength $cells]]
puts [format "%-26s %.1f%%" "SLVT share" [expr {100.0 * $slvt / [llength $cells]}]]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -path_delay max -corner slow -digits 1
