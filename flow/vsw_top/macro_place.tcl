# ============================================================================
# macro_place.tcl   Tiles, sensor keep-out and SRAMs of the top
# ============================================================================

source $::env(DESIGN_DIR)/floorplan.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# u_tile0 to u_tile3 form the upper row and u_tile4 to u_tile7 the lower
# row, west to east. The lower row is mirrored, so every tile's ports, on
# its south edge, face the spine.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vsw_tile"} {
    continue
  }
  regexp {u_tile(\d+)$} [$inst getName] -> index
  set x [lindex $column_x [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX
  }
}

# ----------------------------------------------------------------------------
# Sensor keep-out
# ----------------------------------------------------------------------------

# The keep-out, placed by floorplan.tcl under the sensor's bump, blocks
# placement and every metal layer, so no cell, signal or strap of the top
# crosses the sensor.
create_blockage -region $keepout
lassign [lmap value $keepout {expr {round($value * $microns)}}] x1 y1 x2 y2
for {set level 1} {$level <= 9} {incr level} {
  odb::dbObstruction_create $block [$tech findLayer M$level] $x1 $y1 $x2 $y2
}
puts [format "Sensor keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# Tapcell cuts rows around macros but not around a placement blockage, so
# the rows are cut here, or taps and endcaps would land in the keep-out.
# They stop as far from it as from a macro. Closer, their rails would lie
# under the ends of the cut M7 straps, where the grid cannot reach them
# (PDN-0179).
set row_halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $microns)}]
set row_halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $microns)}]
set cut_x1     [expr {$x1 - $row_halo_x}]
set cut_y1     [expr {$y1 - $row_halo_y}]
set cut_x2     [expr {$x2 + $row_halo_x}]
set cut_y2     [expr {$y2 + $row_halo_y}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2 || [$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  set west_sites [expr {($cut_x1 - [$box xMin]) / $site_width}]
  set east_x     [expr {[$box xMin] + int(ceil(double($cut_x2 - [$box xMin]) / $site_width)) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  set name       [$row getName]
  set orient     [$row getOrient]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $site_width
  }
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The four buffer banks stand at the spine centre, west to east in bank
# order, with their pin edges toward the merge logic between them. Each pin
# edge has a channel for its hold buffers (about five per input) and its
# wiring. The pointer table stands near the east edge beside the AXI write
# master, its pins toward the centre.
set merge_width    16.0
set pin_channel     8.0
set east_room      12.0

# Bank origins on the column pitch, rounded away from the centre
set regfile     [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width  [expr {double([$regfile getWidth]) / $microns}]
set centre_x    [expr {floor($die_width / 2 / $column_pitch) * $column_pitch}]
set inner_step  [expr {ceil($merge_width / 2 / $column_pitch) * $column_pitch}]
set width_step  [expr {ceil($bank_width / $column_pitch) * $column_pitch}]
set bank_step   [expr {ceil(($bank_width + $pin_channel) / $column_pitch) * $column_pitch}]
set bank_x [list [expr {$centre_x - $inner_step - $width_step - $bank_step}] \
                 [expr {$centre_x - $inner_step - $width_step}] \
                 [expr {$centre_x + $inner_step}] \
                 [expr {$centre_x + $inner_step + $bank_step}]]
set spine_middle_y [expr {($spine_bottom_y + $spine_top_y) / 2}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $microns}]
  set height [expr {double([$master getHeight]) / $microns}]
  set y      [expr {round(($spine_middle_y - $height / 2) / $row_pitch) * $row_pitch}]
  switch -- [$master getName] {
    fakeregfile_128x64 {
      regexp {u_bank(\d+)} [$inst getName] -> bank
      set x      [lindex $bank_x $bank]
      set orient [expr {$bank < 2 ? "MY" : "R0"}]
    }
    fakeram7_128x64 {
      set x      [expr {floor(($die_width - $margin_x - $east_room - $width) / $column_pitch) * $column_pitch}]
      set orient R0
    }
    default {
      continue
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Hold in place
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
