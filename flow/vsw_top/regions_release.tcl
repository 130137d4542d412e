# ============================================================================
# regions_release.tcl   Lift the spine regions before legalization
# ============================================================================

# The regions only guide the global placer. The detailed placer treats
# every region as a fence that keeps other cells out, and failed on the
# 637 buffers and gates that global placement had put inside them, so the
# regions are removed once their registers are placed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  puts "Region [$region getName] released"
  odb::dbRegion_destroy $region
}
