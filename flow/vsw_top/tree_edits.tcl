# ============================================================================
# tree_edits.tcl   Edits of the top's routed clock tree
# ============================================================================

# Shared by the repair stage's clock edits (eco_clocks.tcl, eco_sinks.tcl,
# eco_ports.tcl), after clock_tree.tcl. A net that an edit changes loses its
# wires and is routed again with the repair's nets.

# Wires of a net, destroyed so that the router lays them again
proc destroy_wire { net } {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Mean location of the cells of pins, in dbu
proc pins_centre { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# New buffer at a point, fed from a net, that takes over some of its pins
proc buffer_pins { feed master name x y iterms } {
  set buffer [place_buffer $master $name $x $y]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [input_pin $buffer] connect $feed
  [output_pin $buffer] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

# Register clock pins on a net, macros left out
proc register_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] &&
        [lib_pin_is $master [[$iterm getMTerm] getName] is_register_clock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Mean slow-corner clock arrival over pins
proc mean_arrival { iterms } {
  return [lindex [spread [lmap iterm $iterms {clock_arrival [pin_name $iterm]}]] 0]
}

# Nets above a net in the tree, through buffers only, nearest first
proc nets_above { net count } {
  set above {}
  while {[llength $above] < $count} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[input_pin [$driver getInst]] getNet]
    lappend above $net
  }
  return $above
}
