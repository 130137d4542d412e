# ============================================================================
# cts.tcl   Clock gates, SRAM clocks, balance and repair after the tree
# ============================================================================

source [file join $::env(DESIGN_DIR) clock_tree.tcl]

set block     [ord::get_db_block]
set core_root [[$block findBTerm clk] getNet]
set cfg_root  [[$block findBTerm cfg_clk] getNet]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf outliers
# ----------------------------------------------------------------------------

lassign [gather_leaf_outliers $core_root $::env(TOP_CLOCK_LEAF_REACH)] moved left
puts "Register clock pins moved to a nearer leaf: $moved, left beyond reach: $left"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Every SRAM gets a buffer of its own beside its clock pins, fed from the
# free register tree above the register leaf nearest to it: at the leaf's
# input or up to four levels higher. The SRAMs hold their inputs 50 ps after
# the clock, a register about 10, so they are clocked 40 ps ahead of the
# registers' mean: write data and address then need no more hold delay than
# a register's input, and the reads gain the same. The feed, then the size,
# whose slow-corner arrival lies nearest that target is kept. Each choice is
# tried on every SRAM at once, because each try needs new parasitics.
#
# A feed up the tree can lie far from the SRAM. In the fifth top run the
# pointer SRAM's buffer hung straight on the register tree's root net and
# saw 360 ps of slew at its input once routed, over the sign-off's limit,
# and that wire also set the SRAM's write path (top routing run). A tap
# buffer therefore stands halfway between the feed's driver and the SRAM's
# buffer, and each of the two wires spans half the way.
set sram_lead 40.0
set walk      [clock_tree_walk $core_root]
set target    [expr {[register_mean $walk slow] - $sram_lead}]
set leaves    [dict get $walk leaves]
set sizes     {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tap_size  BUFx12_ASAP7_75t_L

set srams [dict create]
foreach iterm [sram_clock_pins] {
  if {[$iterm getNet] ne "NULL"} {
    error "[pin_name $iterm] is already clocked"
  }
  dict lappend srams [$iterm getInst] $iterm
}

set sram_buffers {}
dict for {sram pins} $srams {
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {$x + [$box xCenter] / [llength $pins]}]
    set y [expr {$y + [$box yCenter] / [llength $pins]}]
  }

  set nearest [lindex [nearest_cell $leaves $x $y] 0]
  set feeds   [tree_feeds [[input_pin $nearest] getNet] 5]

  set name   [string map {. _} [$sram getName]]
  set buffer [place_buffer [lindex $sizes 2] clkbuf_$name $x $y]
  set net    [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [output_pin $buffer] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set tap     [place_buffer $tap_size clkbuf_${name}_tap $x $y]
  set tap_net [odb::dbNet_create $block clknet_${name}_tap]
  $tap_net setSigType CLOCK
  [output_pin $tap] connect $tap_net
  [input_pin $buffer] connect $tap_net
  while {[llength $feeds] < 5} {
    lappend feeds [lindex $feeds end]
  }
  lappend sram_buffers [dict create sram $sram buffer $buffer tap $tap x $x y $y pins $pins feeds $feeds]
}

proc sram_arrival { pins } {
  return [lindex [spread [lmap iterm $pins {clock_arrival [pin_name $iterm]}]] 0]
}

# Hangs an SRAM's tap on a feed net, halfway between the net's driver and
# the SRAM's buffer
proc feed_tap { entry net } {
  set tap [dict get $entry tap]
  [input_pin $tap] disconnect
  [input_pin $tap] connect $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set tap_x [dict get $entry x]
    set tap_y [dict get $entry y]
  } else {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set tap_x [expr {($driver_x + [dict get $entry x]) / 2}]
    set tap_y [expr {($driver_y + [dict get $entry y]) / 2}]
  }
  $tap setLocation [expr {round($tap_x)}] [expr {round($tap_y)}]
}

proc size_buffer { buffer master } {
  $buffer swapMaster [[ord::get_db] findMaster $master]
}

proc input_slew { buffer } {
  return [get_property [get_pins [pin_name [input_pin $buffer]]] slew_max_rise]
}

for {set rank 0} {$rank < 5} {incr rank} {
  foreach entry $sram_buffers {
    feed_tap $entry [lindex [dict get $entry feeds] $rank]
  }
  estimate_parasitics -placement
  foreach entry $sram_buffers {
    set buffer  [dict get $entry buffer]
    set arrival [sram_arrival [dict get $entry pins]]
    if {![info exists best_feed($buffer)] || abs($arrival - $target) < abs([lindex $best_feed($buffer) 1] - $target)} {
      set best_feed($buffer) [list [lindex [dict get $entry feeds] $rank] $arrival]
    }
  }
}
foreach entry $sram_buffers {
  feed_tap $entry [lindex $best_feed([dict get $entry buffer]) 0]
}

foreach size $sizes {
  foreach entry $sram_buffers {
    size_buffer [dict get $entry buffer] $size
  }
  estimate_parasitics -placement
  foreach entry $sram_buffers {
    set buffer  [dict get $entry buffer]
    set arrival [sram_arrival [dict get $entry pins]]
    if {![info exists best_size($buffer)] || abs($arrival - $target) < abs([lindex $best_size($buffer) 1] - $target)} {
      set best_size($buffer) [list $size $arrival]
    }
  }
}
foreach entry $sram_buffers {
  size_buffer [dict get $entry buffer] [lindex $best_size([dict get $entry buffer]) 0]
}
estimate_parasitics -placement

foreach entry $sram_buffers {
  set buffer [dict get $entry buffer]
  set tap    [dict get $entry tap]
  puts [format "SRAM %-24s %-18s fed from %-28s clock %.1f ps, target %.1f ps, input slew %.1f ps at the tap, %.1f ps at the buffer" \
          [[dict get $entry sram] getName] [[$buffer getMaster] getName] \
          [[[input_pin $tap] getNet] getName] [sram_arrival [dict get $entry pins]] $target \
          [input_slew $tap] [input_slew $buffer]]
}

# ----------------------------------------------------------------------------
# Register leaves
# ----------------------------------------------------------------------------

# Leaves of the free branch more than 20 ps from the register mean are
# moved once the SRAMs have their feeds, which are chosen on the builder's
# tree: on leaves moved first, the feeds near the SRAMs lay higher up and
# clocked them up to 112 ps late. The tiles, clock gates and port
# registers below are balanced against the mean that results. cfg_clk's
# tree is small and balanced by the builder.
#
# A late leaf fed from higher up loads the nets there, and slows every
# leaf below them. With late and early leaves moved at once, the early
# ones' delay buffers were chosen on a tree that the late ones then slowed:
# on the fifth run's placement the finished tree still held leaves from 695
# to 822 ps, and further passes of the same kind did not settle. The late
# leaves are therefore moved first, then the early ones are delayed on the
# tree that results; a delay buffer takes the place of the leaf on its net
# and loads it no more.
puts "Late register leaves moved on the core tree: [balance_register_leaves $core_root late 20.0 late]"
puts "Early register leaves moved on the core tree: [balance_register_leaves $core_root early 20.0 early]"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The builder balances gated branches against the free ones only coarsely:
# their register means spread from 702 to 800 ps at the slow corner in the
# third top run, with the link's port gate the latest, which the
# port-register balance below cannot undo, since it moves a register only
# within its own branch (top routing run). Gates whose registers lie more
# than 10 ps from the mean are moved.
foreach {root tag} [list $core_root core $cfg_root cfg] {
  puts "Clock gates moved on the $tag tree: [balance_clock_gates $root $tag 10.0]"
}

# ----------------------------------------------------------------------------
# Tile clocks
# ----------------------------------------------------------------------------

# The builder's macro tree clocked the tiles' registers 26 to 83 ps ahead
# of the top's register mean at the slow corner, on the third run's placed
# database, and the top's paths into the tiles pay that in setup. Each
# tile's clock pin gets a buffer beside it, fed from up to four buffer
# levels above its leaf, from the leaf itself or from the leaf behind up to
# six delay buffers, whichever brings the tile's registers nearest the
# mean. The buffer also keeps the leaf's wire off the pin.
set walk    [clock_tree_walk $core_root]
set target  [expr {[register_mean $walk slow] - [tile_latency slow]}]
set entries {}
foreach iterm [dict get $walk macros] {
  set tile [$iterm getInst]
  if {[[$tile getMaster] getName] ne "vsw_tile"} {
    continue
  }
  set box    [$iterm getBBox]
  set name   clkbuf_[$tile getName]
  set feed   [$iterm getNet]
  set buffer [place_buffer BUFx4_ASAP7_75t_L $name [$box xCenter] [$box yCenter]]
  set output [odb::dbNet_create $block clknet_[$tile getName]]
  $output setSigType CLOCK
  [output_pin $buffer] connect $output
  $iterm disconnect
  $iterm connect $output
  [input_pin $buffer] connect $feed
  lappend entries [dict merge [delay_chain $name clknet_[$tile getName] [$box xCenter] [$box yCenter] 6] \
                     [dict create input [input_pin $buffer] above [tree_feeds $feed 5 [$box xCenter] [$box yCenter]] pins [list [pin_name $iterm]]]]
}
foreach entry $entries result [choose_feeds $entries $target] {
  lassign $result choice arrival
  puts [format "Tile clock %-12s feed %d above the leaf, %d delay buffers: %.1f ps at the pin against a target of %.1f ps" \
          [lindex [dict get $entry pins] 0] {*}$choice $arrival $target]
}

# ----------------------------------------------------------------------------
# Configuration clock
# ----------------------------------------------------------------------------

# cfg_clk has a port and a small tree of its own, which reach its registers
# far earlier than clk reaches the core's, and every crossing between them
# is a timed path. A chain of buffers behind its port delays it. The chain
# scales more from the fast corner to the slow one than the core's tree,
# whose trunk is mostly wire, so its length leaves equal and opposite
# offsets at the two corners. The first buffer also takes over the port's
# long wire, so the step of one buffer is measured on the ones after it,
# from a first guess of 50 ps (slow and fast together) that stops short.
set chain_master BUFx4_ASAP7_75t_L
set chain        {}
foreach iterm [$cfg_root getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] chain_x chain_y
  }
}

proc clock_offset_sum { core_root cfg_root } {
  set sum 0.0
  foreach corner {slow fast} {
    set sum [expr {$sum + [register_mean [clock_tree_walk $cfg_root] $corner]
                   - [register_mean [clock_tree_walk $core_root] $corner]}]
  }
  return $sum
}

proc extend_chain { net master count x y } {
  upvar chain chain
  for {set index 0} {$index < $count} {incr index} {
    lappend chain [buffer_loads $net $master clkbuf_cfg_delay_[llength $chain] $x $y]
  }
}

set offset [clock_offset_sum $core_root $cfg_root]
if {$offset < -20} {
  extend_chain $cfg_root $chain_master 1 $chain_x $chain_y
  estimate_parasitics -placement
  set offset [clock_offset_sum $core_root $cfg_root]
  set step   50.0
  foreach pass {1 2 3} {
    set count [expr {round(-$offset / $step)}]
    if {$count <= 0} {
      break
    }
    extend_chain $cfg_root $chain_master $count $chain_x $chain_y
    estimate_parasitics -placement
    set next   [clock_offset_sum $core_root $cfg_root]
    set step   [expr {($next - $offset) / $count}]
    set offset $next
  }
}
set offsets {}
foreach corner {slow fast} {
  lappend offsets [expr {[register_mean [clock_tree_walk $cfg_root] $corner]
                         - [register_mean [clock_tree_walk $core_root] $corner]}]
}
puts [format "cfg_clk behind %d buffers, against clk at the registers: %+.1f ps slow, %+.1f ps fast" \
        [llength $chain] {*}$offsets]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The port delays count from the mean register arrival, and the sign-off's
# clock check holds the registers on port paths near it. In the first top
# run the link port's state registers were clocked 126 ps before the mean
# and missed setup by 60 ps after repair (top routing run). Registers more
# than 15 ps off are moved onto buffers of their own.
foreach {root tag} [list $core_root core $cfg_root cfg] {
  puts "Port registers moved on the $tag tree: [balance_port_registers $root $tag 15.0]"
}

# The port registers' buffers hang on nets above the leaves and load them,
# which slows every branch below: in one clock tree of commit 051ead1's
# scripts the link port's gate, balanced at 599.4 ps, read 624.4 ps after
# the step, and its 208 port registers up to 51 ps after the register mean
# (release runs, third run of the reset fixes). A second pass of both steps
# left it at 627.3 ps. The gates are therefore balanced once more, last: a
# gate moves one clock pin, where the port step moves up to 70 registers.
foreach {root tag} [list $core_root core $cfg_root cfg] {
  puts "Clock gates moved again on the $tag tree: [balance_clock_gates $root ${tag}_again 10.0]"
}
puts "Clock buffers left without loads and removed: [remove_unloaded_clock_buffers]"
estimate_parasitics -placement

report_clock_balance $core_root

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper

# The stock repair leaves hold misses wherever a delay buffer would cost a
# path that already misses setup. In the first pass over this tree that kept
# the hold buffers at 15 of about 800 tried and the fast corner at -86.6 ps,
# on scan links between the gated and the free branches. Hold comes first,
# because a setup miss can be traded for frequency and a hold miss cannot.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
          [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
          [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
