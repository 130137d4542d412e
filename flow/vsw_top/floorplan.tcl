# ============================================================================
# floorplan.tcl   Top outline, tile grid, keep-out and bump grid
# ============================================================================

# Sourced before the floorplan is made, and again by the macro placement
# and power grid scripts, so all work from the same figures. Lengths in um.

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------

# The site (0.054) and the vertical tracks of M1 to M7 (0.036, 0.048, 0.064)
# repeat together every 1.728 um, so a tile whose origin sits on that pitch
# has its pins on the top's tracks in R0 and MX alike.
set column_pitch 1.728
set row_pitch    0.27

set microns     [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster vsw_tile]
set tile_width  [expr {double([$tile_master getWidth]) / $microns}]
set tile_height [expr {double([$tile_master getHeight]) / $microns}]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Steps from one tile origin to the next, west to east: the keep-out gap is
# rounded up, the plain channels down, so neither limit is crossed.
set tile_step_width [expr {ceil($tile_width / $column_pitch) * $column_pitch}]
set gap_step        [expr {ceil(($tile_width + $::env(TOP_KEEPOUT_GAP)) / $column_pitch) * $column_pitch}]
set channel_step    [expr {floor(($tile_width + $::env(TOP_CHANNEL_WIDTH)) / $column_pitch) * $column_pitch}]
set margin_x        [expr {round($::env(TOP_EDGE_MARGIN) / $column_pitch) * $column_pitch}]

set column_x {}
set x $margin_x
foreach step [list $gap_step $channel_step $channel_step 0] {
  lappend column_x $x
  set x [expr {$x + $step}]
}
set die_width [expr {[lindex $column_x end] + $tile_step_width + $margin_x}]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Lower tiles, spine, upper tiles, south to north
set tile_step_height [expr {ceil($tile_height / $row_pitch) * $row_pitch}]
set spine_height     [expr {round($::env(TOP_SPINE_HEIGHT) / $row_pitch) * $row_pitch}]
set margin_y         [expr {round($::env(TOP_EDGE_MARGIN) / $row_pitch) * $row_pitch}]

set lower_y        $margin_y
set spine_bottom_y [expr {$lower_y + $tile_step_height}]
set spine_top_y    [expr {$spine_bottom_y + $spine_height}]
set upper_y        $spine_top_y
set die_height     [expr {$upper_y + $tile_step_height + $margin_y}]

# ----------------------------------------------------------------------------
# Keep-out and bumps
# ----------------------------------------------------------------------------

# The bumps stand on a 50 um grid, balanced on the die where it can be: the
# first and the last bump of a row or column as far from their edges, and
# every 20 um pad on the die. One bump feeds the sensor alone, so its pad
# must lie wholly over the keep-out, which stays in the upper row's gap
# with its clearance to both tiles. Per axis, each balanced grid gives the
# point nearest the middle of the gap. The keep-out centre moves toward it
# within its range (low to high), and the sensor's bump takes that point,
# or the nearest place within reach of the keep-out centre. The grid that
# moves least is kept.
proc sensor_bump { die_length pitch pad reach low high } {
  set middle [expr {($low + $high) / 2}]
  set first  [expr {fmod($die_length, $pitch) / 2}]
  set best   {}
  foreach offset [list $first [expr {$first + $pitch / 2}]] {
    if {$offset < $pad / 2} {
      continue
    }
    set point  [expr {$offset + round(($middle - $offset) / $pitch) * $pitch}]
    set centre [expr {min(max($point, $low), $high)}]
    set bump   [expr {min(max($point, $centre - $reach), $centre + $reach)}]
    set shift  [expr {abs($bump - $point)}]
    if {$best eq {} || $shift < [lindex $best 2]} {
      set best [list $bump $centre $shift]
    }
  }
  return [lrange $best 0 1]
}

set bump_pitch   50.0
set bump_pad     20.0
set keepout_half [expr {$::env(TOP_KEEPOUT_SIZE) / 2.0}]
set clearance    [expr {($::env(TOP_KEEPOUT_GAP) - $::env(TOP_KEEPOUT_SIZE)) / 2.0}]
set reach        [expr {$keepout_half - $bump_pad / 2}]
set gap_west     [expr {[lindex $column_x 0] + $tile_width}]
set gap_east     [lindex $column_x 1]

lassign [sensor_bump $die_width $bump_pitch $bump_pad $reach \
           [expr {$gap_west + $clearance + $keepout_half}] \
           [expr {$gap_east - $clearance - $keepout_half}]] bump_x keepout_x
lassign [sensor_bump $die_height $bump_pitch $bump_pad $reach \
           [expr {$upper_y + $keepout_half}] \
           [expr {$upper_y + $tile_height - $keepout_half}]] bump_y keepout_y
set keepout [lmap value [list [expr {$keepout_x - $keepout_half}] [expr {$keepout_y - $keepout_half}] \
                              [expr {$keepout_x + $keepout_half}] [expr {$keepout_y + $keepout_half}]] {
  expr {round($value * 1000) / 1000.0}
}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "Tile %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um, sensor bump at %.3f %.3f" \
        $tile_width $tile_height $die_width $die_height $spine_height $bump_x $bump_y]
