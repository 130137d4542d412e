# ============================================================================
# floorplan.tcl   Top outline and tile grid from the tile abstract
# ============================================================================

# Sourced before the floorplan is made, and again by the macro placement
# script, so both work from the same figures. Lengths in um.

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
# Outline
# ----------------------------------------------------------------------------

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "Tile %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um" \
        $tile_width $tile_height $die_width $die_height $spine_height]
