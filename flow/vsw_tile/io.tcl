# ============================================================================
# io.tcl   Tile pins in the middle of the spine edge
# ============================================================================

source [file join [file dirname [info script]] .. lib flow.tcl]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Broadcast inputs first from the west, then the word port, then the rest
# by name
set pins [ports_in_order {bc_ wo_}]

# ----------------------------------------------------------------------------
# Span
# ----------------------------------------------------------------------------

# Pins on the south edge sit on the vertical pin layer, one every third
# track (PLACE_PINS_ARGS). The span leaves a fourth of its tracks free for
# the power straps and is centred on the edge.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set layer  [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set pitch  [ord::dbu_to_microns [$layer getPitch]]
set span   [expr {4 * $pitch * [llength $pins]}]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set first  [expr {$middle - $span / 2}]
set last   [expr {$middle + $span / 2}]

set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $first $last] -pin_names $pins -group -order
