# ============================================================================
# eco_leaves.tcl   Crowded clock leaves driven by a larger buffer
# ============================================================================

# Sourced by eco_round2.tcl on round 1's extracted top, after the late port
# registers' step. A leaf net whose registers all lie within the reach can
# still give them a slow edge when it carries many: in the third run of the
# reset fixes three BUFx8 leaves of 52 to 58 registers and a BUFx4 port
# buffer of 29 left 62 register clock pins at up to 86.0 ps at the typical
# corner in sign-off, against its 60 ps (98.7 ps at the slow corner in the
# flow). Round 1's far-sink step moves only registers beyond the reach.
# Every buffer-driven clock net whose register pins see more than
# TOP_ECO_SINK_SLEW at the slow corner, with no register beyond
# TOP_ECO_SINK_REACH of its driver, is split: the half of its registers on
# the far side of their median along the net's longer extent moves to a
# copy of the driver at their centre, fed from the same net. A half that
# still misses takes the next larger buffer, up to BUFx24. On round 1's
# database of that run, sizing alone left the worst leaf at 74.8 ps with
# BUFx24. The edits add no wire to the tree above, and the repair's
# legalization and routing that follow take the new and larger cells. A
# lighter net clocks its registers a few ps earlier, which the log gives
# for each net.

set leaves_block [ord::get_db_block]
set leaves_reach [expr {$::env(TOP_ECO_SINK_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set leaves_slew  $::env(TOP_ECO_SINK_SLEW)
set leaves_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Worst slow-corner slew at a net's register clock pins
proc leaf_slew { pins } {
  set worst 0.0
  foreach iterm $pins {
    set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
  }
  return $worst
}

# Whether every register pin of a net lies within a reach of its driver
proc leaf_within_reach { driver pins reach } {
  lassign [$driver getLocation] x y
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    if {abs($pin_x - $x) + abs($pin_y - $y) > $reach} {
      return 0
    }
  }
  return 1
}

# Buffer-driven clock nets of a tree that reach register clock pins,
# through buffers and clock gates
proc crowded_candidates { root } {
  set nets    {}
  set queue   [list $root]
  set visited [dict create]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
        [llength [register_pins $net]]} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] ||
          [lib_pin_is [$inst getMaster] [[$iterm getMTerm] getName] is_register_clock]} {
        continue
      }
      set output [output_pin $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
}

# The pins of the far half along the longer extent of a net's registers,
# seen from its driver
proc far_half { driver pins } {
  set xs [lmap iterm $pins {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $pins {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set origin [lindex [$driver getLocation] $axis]
  set ranked [lsort -real -index 1 [lmap iterm $pins {
    list $iterm [expr {abs([lindex [[$iterm getInst] getLocation] $axis] - $origin)}]
  }]]
  return [lmap item [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $item 0}]
}

# Next larger buffers for a driver until its register pins meet the slew
proc leaf_upsize { driver pins sizes limit } {
  set size [lsearch -exact $sizes [[$driver getMaster] getName]]
  set slew [leaf_slew $pins]
  while {$slew > $limit && $size >= 0 && $size < [llength $sizes] - 1} {
    incr size
    $driver swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
    full_timing_update
    set slew [leaf_slew $pins]
  }
  return $slew
}

full_timing_update
set leaves_split 0
foreach root_name {clk cfg_clk} {
  foreach net [crowded_candidates [[$leaves_block findBTerm $root_name] getNet]] {
    set driver [[$net getFirstOutput] getInst]
    set pins   [register_pins $net]
    set slew   [leaf_slew $pins]
    if {$slew <= $leaves_slew || [llength $pins] < 2 || ![leaf_within_reach $driver $pins $leaves_reach]} {
      continue
    }
    set arrival [mean_arrival $pins]
    set far     [far_half $driver $pins]
    set near    [lmap iterm $pins {expr {[lsearch -exact $far $iterm] < 0 ? $iterm : [continue]}}]
    set copy    [buffer_pins [[input_pin $driver] getNet] [[$driver getMaster] getName] \
                   [$driver getName]_half {*}[pins_centre $far] $far]
    full_timing_update
    set near_slew [leaf_upsize $driver $near $leaves_sizes $leaves_slew]
    set far_slew  [leaf_upsize $copy $far $leaves_sizes $leaves_slew]
    incr leaves_split
    puts [format "Crowded leaf: %s, %d registers at %.1f ps, split %d and %d (%s, %s), slew %.1f and %.1f ps, arrival %.1f to %.1f ps" \
            [$net getName] [llength $pins] $slew [llength $near] [llength $far] [[$driver getMaster] getName] \
            [[$copy getMaster] getName] $near_slew $far_slew $arrival [mean_arrival $pins]]
  }
}
puts "Crowded leaves split: $leaves_split"
