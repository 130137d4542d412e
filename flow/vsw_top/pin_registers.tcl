# ============================================================================
# pin_registers.tcl   Grant registers at the tiles' pins
# ============================================================================

source $::env(DESIGN_DIR)/floorplan.tcl

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set spine_y1 [expr {round($spine_bottom_y * $microns)}]
set spine_y2 [expr {round($spine_top_y * $microns)}]

# A tile's grant selects its outgoing word ahead of the tile's output
# register, and flat timing read the grant's wire into u_tile7 86.5 ps worse
# than the tile's view in the second release run. Each tile's grant
# registers are therefore placed here beside its grant pins and held during
# global placement. Regions for them made the global placer diverge
# (GPL-0304). The broadcast copies, whose two loads now face each other at
# the same x, are left to the placer: held in blocks under the pins, they
# raised the placer's routing overflow from 808 to 1,252 at its first
# routability pass.
set origin     [$core xMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [expr {round($row_pitch * $microns)}]
set flop_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
set middle_y   [expr {($spine_y1 + $spine_y2) / 2}]

# Cells by name without escapes and without the mapped flop's suffix
set cells [dict create]
foreach inst [$block getInsts] {
  regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} name
  dict set cells $name $inst
}

# Hooks run inside a procedure, so the site grid is passed in
proc hold_at { cells name x y origin site_width } {
  if {![dict exists $cells $name]} {
    error "No cell named $name"
  }
  set x    [expr {$origin + round(($x - $origin) / double($site_width)) * $site_width}]
  set inst [dict get $cells $name]
  $inst setLocation $x [expr {round($y)}]
  $inst setPlacementStatus FIRM
}

# Pin centres of one bus of a tile, as a list of x and bit, west to east
proc bus_pins { tile bus } {
  set pins {}
  foreach iterm [$tile getITerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]$" [[$iterm getMTerm] getName] -> bit]} {
      lappend pins [list [[$iterm getBBox] xCenter] $bit]
    }
  }
  return [lsort -integer -index 0 $pins]
}

set held 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "vsw_tile"} {
    continue
  }
  regexp {u_tile(\d+)$} [$tile getName] -> index
  set upper [expr {[[$tile getBBox] yMin] > $middle_y}]

  # Grant registers in one row, two rows inside the spine from the tile
  set pins [bus_pins $tile wo_grant]
  set x0   [expr {[lindex $pins 0 0] - 2 * $flop_width}]
  set y    [expr {$upper ? $spine_y2 - 3 * $row_height : $spine_y1 + 2 * $row_height}]
  foreach bank {0 1 2 3} {
    hold_at $cells [format {u_merge.tile_grant[%d]} [expr {4 * $index + $bank}]] [expr {$x0 + $bank * $flop_width}] $y \
      $origin $site_width
    incr held
  }
}
puts "Grant registers held at the tiles' pins: $held"
