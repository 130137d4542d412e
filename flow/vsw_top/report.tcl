# ============================================================================
# report.tcl   Placed top: macros, bumps, units, worst paths, picture
# ============================================================================

source [file join [file dirname [info script]] .. lib report.tcl]

# ----------------------------------------------------------------------------
# Macros and keep-out
# ----------------------------------------------------------------------------

proc box_text { box } {
  format "%9.3f %9.3f %9.3f %9.3f" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

set block [ord::get_db_block]

puts ""
puts [format "%-22s %-20s %-6s %9s %9s %9s %9s" Instance Master Orient x1 y1 x2 y2]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $macros] {
  set inst [lindex $entry 1]
  puts [format "%-22s %-20s %-6s %s" [$inst getName] [[$inst getMaster] getName] \
          [$inst getOrient] [box_text [$inst getBBox]]]
}
foreach blockage [$block getBlockages] {
  puts [format "%-22s %-20s %-6s %s" keep-out "placement blockage" "" [box_text [$blockage getBBox]]]
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Checkerboard from the sensor's bump, whose place counts as VSS: VDD where
# the column and row steps from it add up to an odd number
source [file join [file dirname [info script]] floorplan.tcl]

puts ""
puts [format "%-8s %9s %9s" Bump x y]
set first_x [expr {$bump_x - floor(($bump_x - $bump_pad / 2) / $bump_pitch) * $bump_pitch}]
set first_y [expr {$bump_y - floor(($bump_y - $bump_pad / 2) / $bump_pitch) * $bump_pitch}]
for {set y $first_y} {$y + $bump_pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
  for {set x $first_x} {$x + $bump_pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    set steps [expr {round(abs($x - $bump_x) / $bump_pitch) + round(abs($y - $bump_y) / $bump_pitch)}]
    if {$steps == 0} {
      set net sensor
    } else {
      set net [expr {$steps % 2 ? "VDD" : "VSS"}]
    }
    puts [format "%-8s %9.3f %9.3f" $net $x $y]
  }
}

# ----------------------------------------------------------------------------
# Units along the spine
# ----------------------------------------------------------------------------

# Flat synthesis keeps the unit in the names of registers only, so each
# unit is shown by its registers: their count, mean position and x span.
set units [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend units $unit [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

puts ""
puts [format "%-12s %9s %9s %9s %9s %9s" Unit Registers "mean x" "mean y" "x min" "x max"]
set rows {}
dict for {unit points} $units {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set count [llength $points]
  lappend rows [list $unit $count [expr {[tcl::mathop::+ {*}$xs] / $count}] \
                  [expr {[tcl::mathop::+ {*}$ys] / $count}] \
                  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
foreach row [lsort -real -index 2 $rows] {
  puts [format "%-12s %9d %9.1f %9.1f %9.1f %9.1f" {*}$row]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1

# The constraints leave scan_en free, so its paths can hide the functional
# ones. They are shown again with scan_en held low, as in operation.
set_case_analysis 0 [get_ports scan_en]
puts [format "%-26s %.1f ps" "Setup slack, scan_en low" [sta::worst_slack -corner slow -max]]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Supply nets are left out, as they would hide the cells
proc save_floorplan_picture { path } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.25 $path
}

set picture $::env(REPORTS_DIR)/floorplan.png
gui::show [list save_floorplan_picture $picture] false
puts "Picture: $picture"
