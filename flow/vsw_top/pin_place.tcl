# ============================================================================
# pin_place.tcl   Top pin sides by interface
# ============================================================================

# Regions follow the placed tiles. Horizontal wiring runs in the spine only,
# so the west and east pins stand in the spine's band. The AXI4-Lite pins
# stand over the channel between the middle tiles of the upper row, and
# both clocks enter there too, beside each other and about 100 um from the
# die's centre, so the two trees share their source point for the 2:1
# crossings and neither needs a trunk along the spine. The scan
# pins stand under the matching channel of the lower row, because scan_en
# reaches every clock gate and scan flop of the spine and the tiles within
# half a cycle in functional mode, and the middle of the die is nearest to
# all of them.
set block [ord::get_db_block]

set upper {}
set lower {}
set middle_y [[$block getDieArea] yCenter]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vsw_tile"} {
    continue
  }
  set box [$inst getBBox]
  lappend [expr {[$box yMin] > $middle_y ? "upper" : "lower"}] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set upper [lsort -integer -index 0 $upper]
set lower [lsort -integer -index 0 $lower]

proc span { low high } {
  format "%.3f-%.3f" [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]
}

set spine         [span [lindex $lower 0 3] [lindex $upper 0 2]]
set upper_channel [span [lindex $upper 1 1] [lindex $upper 2 0]]
set lower_channel [span [lindex $lower 1 1] [lindex $lower 2 0]]

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------

set sides [dict create \
  left   {rst_n prim_*} \
  right  {m_axi_*} \
  top    {clk cfg_clk cfg_rst_n s_axil_* irq} \
  bottom {scan_*}]
set regions [dict create left $spine right $spine top $upper_channel bottom $lower_channel]

dict for {side patterns} $sides {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set_io_pin_constraint -region $side:[dict get $regions $side] -pin_names $names
}
