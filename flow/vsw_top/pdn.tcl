# ============================================================================
# pdn.tcl   Top power grid: rails, M7 straps, bump mesh, macros
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------

# The bumps stand on a 50 um checkerboard of VDD and VSS, set in
# floorplan.tcl. Under every bump, M8 and M9 each hold four straps of
# either net: VDD 1.25 um before a multiple of 5 um from the bump and VSS
# 1.25 um after it. The 20 um pad of any bump therefore covers four straps
# of its own net on each layer. The four buffer SRAMs draw 34 mW of the
# top's 112 mW on the virus workload, 12 mA each, within 50 um of the
# spine's middle, and the fifth top run's worst drop (2.32%) lay at their
# supply pins. With straps of 1.6 um at a 10 um pitch, M8 and M9 gave each
# net 16% of the area at 0.4 ohm a square; straps of 1.4 um at 5 um give
# it 28%, and leave 1.1 um between neighbours, over the 1.0 um that the
# rules ask beside wide metal.
source $::env(DESIGN_DIR)/floorplan.tcl

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

set mesh_pitch     5.0
set mesh_width     1.4
set mesh_spacing  [expr {$mesh_pitch / 2 - $mesh_width}]
set mesh_x_offset [expr {fmod($bump_x - $mesh_pitch / 4 - $core_x + 10 * $mesh_pitch, $mesh_pitch)}]
set mesh_y_offset [expr {fmod($bump_y - $mesh_pitch / 4 - $core_y + 10 * $mesh_pitch, $mesh_pitch)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Spine rows take their rails up to M5 straps and from there through M6
# straps to the M7 straps, as the tile does inside. A stack from the M2
# rails straight to the 0.544 um M7 straps put a pad as wide as the strap on
# each of M3 to M6 at every crossing, and detailed routing of the second top
# run kept 42 spacing markers against those pads on M3 (top routing run). The
# M5 and M6 straps are narrow and 10.8 um apart, so the spine keeps most of
# its tracks; no rail point is more than 5.4 um from a strap of its net.
# The M7 straps run over the core only, also over the tiles, whose supply
# pins are M6 straps. Pins on the north and south edges stand on M5 or M7 in
# the margin, clear of them: where the straps reached the die's edge, eight
# pins ended beside one. Their 5.4 um pitch puts straps of both nets over
# every SRAM. M8 and M9 form the bump mesh, which the keep-out's
# obstructions cut. Stripe offsets count to the centre of the first VDD
# strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 3.0

# The rows at the spine's two edges lay up to 6.6 um of M5 from their first
# M6 strap, and held the release run's worst drop (2.97% on VDD, 3.53% on
# VSS, against 0.9 to 1.7% in the spine's middle). One more M6 pair runs
# along each edge, 1 um inside the first and last rows that span the spine
# (the channels' rows reach beyond it), where it meets the M5 straps; M6 is the spine's horizontal layer, and the tiles'
# pins, which the top reaches on M5 and M4, lie outside the spine.
set rows_low  $spine_top_y
set rows_high $spine_bottom_y
foreach row [$block getRows] {
  set box    [$row getBBox]
  set row_y1 [ord::dbu_to_microns [$box yMin]]
  set row_y2 [ord::dbu_to_microns [$box yMax]]
  set row_x1 [ord::dbu_to_microns [$box xMin]]
  set row_x2 [ord::dbu_to_microns [$box xMax]]
  if {$row_y1 >= $spine_bottom_y - 0.001 && $row_y2 <= $spine_top_y + 0.001
      && $row_x2 - $row_x1 > $die_width / 2} {
    set rows_low  [expr {min($rows_low, $row_y1)}]
    set rows_high [expr {max($rows_high, $row_y2)}]
  }
}
if {$rows_high <= $rows_low} { error "pdn.tcl: no rows found in the spine" }
set edge_inset  1.0
set edge_pair   [expr {2 * 0.288 + 0.096}]
set edge_offset [expr {$rows_low + $edge_inset - $core_y}]
set edge_pitch  [expr {$rows_high - $rows_low - 2 * $edge_inset - $edge_pair}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $edge_pitch \
  -offset $edge_offset -number_of_straps 2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 \
  -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_y_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_x_offset -starts_with POWER -extend_to_boundary

# Stock via arrays break the cut spacing above M6, so the cut pitch is set
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

define_pdn_grid -name tile -voltage_domains CORE -macro -cells vsw_tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Supply pins are M4 bars across each macro. M5 and M6 straps over the macro
# carry them up to the M7 straps, clear of the pin edge.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_128x64} -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
