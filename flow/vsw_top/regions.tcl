# ============================================================================
# regions.tcl   Spine regions for the link and AXI4 registers
# ============================================================================

source $::env(DESIGN_DIR)/floorplan.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]

# The link's and the AXI4 master's registers hold the input and output
# ports' paths, whose budgets leave about 400 ps after the derates. Left
# free, the placer drew both units to the spine's middle, next to the
# broadcast and the buffer SRAMs, 240 to 380 um from their pins, and the
# wire alone cost up to 115 ps (top routing run, port registers held at
# their pin edges). Each unit's registers are held in the spine within a
# band at its pin edge, so the long wires fall on register-to-register
# paths instead. Other cells may still use the bands.
proc spine_region { block name prefix box } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $prefix [$inst getName]] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr count
    }
  }
  puts "Region $name: $count registers in [lmap value $box {expr {$value / 1000.0}}]"
}

set spine_y1   [expr {round($spine_bottom_y * $microns)}]
set spine_y2   [expr {round($spine_top_y * $microns)}]
set link_width [expr {round($::env(TOP_LINK_REGION_WIDTH) * $microns)}]
set axi_width  [expr {round($::env(TOP_AXI_REGION_WIDTH) * $microns)}]
spine_region $block link_ports u_link_in.* \
  [list [$core xMin] $spine_y1 [expr {[$core xMin] + $link_width}] $spine_y2]
spine_region $block axi_ports u_axi_wr.* \
  [list [expr {[$core xMax] - $axi_width}] $spine_y1 [$core xMax] $spine_y2]
