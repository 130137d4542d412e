# ============================================================================
# regions_release.tcl   Lift the spine regions before legalization
# ============================================================================

# The regions only guide the global placer. The detailed placer treats
# every region as a fence that keeps other cells out, and failed on the
# 637 buffers and gates that global placement had put inside them, so the
# two regions of regions.tcl are removed once their registers are placed.
set block [ord::get_db_block]
foreach name {link_ports axi_ports} {
  set group  [$block findGroup $name]
  set region [$block findRegion $name]
  if {$group eq "NULL" || $region eq "NULL"} {
    error "Region $name not found"
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "Region $name released"
}

# The grant registers held at the tiles' pins are legalized with the rest
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Grant registers at the tiles' pins released: $released"
