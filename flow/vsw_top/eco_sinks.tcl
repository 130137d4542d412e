# ============================================================================
# eco_sinks.tcl   Clock tree edits on the routed top
# ============================================================================

# Sourced by eco_clocks.tcl on the routed, extracted top, before the
# repairs. A net that an edit creates has no parasitics until the repair
# that follows estimates it, so arrivals read through new nets are early
# (top closure runs).

set sinks_block   [ord::get_db_block]
set sinks_dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set sinks_reach   [expr {$::env(TOP_ECO_SINK_REACH) * $sinks_dbu}]
set skew_target   $::env(TOP_ECO_SKEW_TARGET)
set skew_hold     $::env(TOP_ECO_SKEW_HOLD)
set sinks_slew    $::env(TOP_ECO_SINK_SLEW)
set sinks_cell    BUFx4_ASAP7_75t_L
set repeater_cell BUFx8_ASAP7_75t_L
set sinks_step    18.0
set skew_cell     BUFx2_ASAP7_75t_L
set skew_step     20.0
set skew_max      4

# ----------------------------------------------------------------------------
# Clock nets and timing
# ----------------------------------------------------------------------------

# Buffer-driven nets of a clock tree
proc buffered_clock_nets { root } {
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
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [lib_pin_is [$inst getMaster] [[$iterm getMTerm] getName] is_register_clock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Register clock pins beyond reach of the driver
proc far_sinks { net reach } {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set far {}
  foreach iterm [register_pins $net] {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) > $reach} {
      lappend far $iterm
    }
  }
  return $far
}

# Clusters around the first pin left
proc sink_clusters { sinks reach } {
  set clusters {}
  while {[llength $sinks]} {
    set seed [lindex $sinks 0]
    lassign [[$seed getInst] getLocation] seed_x seed_y
    set cluster {}
    set rest    {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend cluster $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend clusters $cluster
    set sinks $rest
  }
  return $clusters
}

# Slacks are read after a full timing update (full_timing_update)
source [file join $::env(DESIGN_DIR) .. lib timing_update.tcl]

# Delay buffer at a point between a pin and the net that fed it
proc delay_pin { iterm master name x y } {
  set feed  [$iterm getNet]
  set delay [place_buffer $master $name $x $y]
  set link  [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $link setSigType CLOCK
  $iterm disconnect
  [input_pin $delay] connect $feed
  [output_pin $delay] connect $link
  $iterm connect $link
  destroy_wire $feed
}

# ----------------------------------------------------------------------------
# Late port registers
# ----------------------------------------------------------------------------

source [file join $::env(DESIGN_DIR) eco_ports.tcl]

# ----------------------------------------------------------------------------
# Slow buffer inputs
# ----------------------------------------------------------------------------

# Repairs on long branch wires leave some leaf and port-register buffers at
# the end of 80 um wires with over 150 ps at their inputs, so their
# registers run 45 to 60 ps late. Each such buffer is fed through a
# repeater halfway along the wire.
set buffer_slew $::env(TOP_ECO_BUFFER_SLEW)
set repeaters   0
foreach root_name {clk cfg_clk} {
  set root [[$sinks_block findBTerm $root_name] getNet]
  foreach net [buffered_clock_nets $root] {
    set driver [[$net getFirstOutput] getInst]
    set slow   {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          [get_property [get_pins [pin_name $iterm]] slew_max] > $buffer_slew} {
        lappend slow $iterm
      }
    }
    if {![llength $slow]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [pins_centre $slow] centre_x centre_y
    set x [expr {($driver_x + $centre_x) / 2.0}]
    set y [expr {($driver_y + $centre_y) / 2.0}]
    set before [lmap iterm $slow {clock_arrival [pin_name [output_pin [$iterm getInst]]]}]
    set name   [$driver getName]_repeater
    buffer_pins $net $repeater_cell $name $x $y $slow
    destroy_wire $net
    incr repeaters
    full_timing_update
    foreach iterm $slow arrival $before {
      set buffer [$iterm getInst]
      puts [format "Slow buffer input: %s behind %s at %.1f %.1f, output %.1f ps, %.1f ps before" \
              [$buffer getName] $name [expr {$x / $sinks_dbu}] [expr {$y / $sinks_dbu}] \
              [clock_arrival [pin_name [output_pin $buffer]]] $arrival]
    }
  }
}
puts "Slow buffer inputs: $repeaters repeaters"

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------

# Clock nets that carry a few distant registers on a long wire slow the
# edge at every register of the net. Registers beyond the reach move to a
# buffer of their own at their centre. The net is chosen by its slew at the
# slow corner, which is stricter than the typical corner of the limit.

# Worst slow-corner slew at a net's register clock pins
proc register_slew { net } {
  set worst 0.0
  foreach iterm [register_pins $net] {
    set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
  }
  return $worst
}

# A buffer with a few loads switches faster than a leaf with thirty, so
# delay buffers ahead of it bring its registers back to their arrival.
set copies {}
foreach root_name {clk cfg_clk} {
  set root [[$sinks_block findBTerm $root_name] getNet]
  foreach net [buffered_clock_nets $root] {
    set slew [register_slew $net]
    if {$slew <= $sinks_slew} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set far    [far_sinks $net $sinks_reach]
    if {![llength $far]} {
      puts [format "Far sinks: %s reaches %.1f ps with no register beyond the reach" [$net getName] $slew]
      continue
    }
    set feed [[input_pin $driver] getNet]
    foreach cluster [sink_clusters $far $sinks_reach] {
      set target [mean_arrival $cluster]
      set copy   [buffer_pins $feed $sinks_cell [$driver getName]_far_[llength $copies] \
                    {*}[pins_centre $cluster] $cluster]
      destroy_wire $net
      destroy_wire $feed
      lappend copies [list $copy $cluster $target $slew [$net getName]]
    }
  }
}

set split_moved 0
foreach entry $copies {
  lassign $entry copy cluster target slew net_name
  set input  [input_pin $copy]
  set count  0
  while {$count < $skew_max && [mean_arrival $cluster] < $target - $sinks_step / 2.0} {
    delay_pin $input $skew_cell [$copy getName]_delay_$count {*}[$copy getLocation]
    incr count
  }
  incr split_moved [llength $cluster]
  puts [format "Far sinks: %2d of %s (%.1f ps) to %s, %d delay buffers, %.1f ps against %.1f ps before" \
          [llength $cluster] $net_name $slew [$copy getName] $count [mean_arrival $cluster] $target]
}
puts "Far sinks: $split_moved clock pins moved to [llength $copies] buffer copies"

full_timing_update

# ----------------------------------------------------------------------------
# Grant registers
# ----------------------------------------------------------------------------

# The grant registers stand at the tiles' grant pins, where the allocation
# reaches them over about 250 um of wire while their paths into the tiles
# have time to spare. A grant register short of setup slack is clocked
# later through delay buffers of its own, by at most half the difference
# between the slack out of it and into it, keeping hold slack at its data
# and scan inputs.

# Worst slack through a pin, large where no path is constrained
proc pin_slack { name property } {
  set slack [get_property [get_pins $name] $property]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}

# The registers of one tile share their launching registers, so a second
# pass reads the slacks again after the first pass's shifts.
set skewed 0
foreach pass {0 1} {
  foreach inst [$sinks_block getInsts] {
    if {![string match {u_merge.tile_grant*} [$inst getName]]} {
      continue
    }
    set clock_pin [register_clock_pin $inst]
    if {$clock_pin eq {}} {
      continue
    }
    set name [$inst getName]
    set data_pin  {}
    set scan_pin  {}
    set out_slack 1e6
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D"} {
        set data_pin [pin_name $iterm]
      } elseif {$pin eq "SI"} {
        set scan_pin [pin_name $iterm]
      } elseif {[$iterm isOutputSignal]} {
        set out_slack [expr {min($out_slack, [pin_slack [pin_name $iterm] slack_max])}]
      }
    }
    set in_slack   [pin_slack $data_pin slack_max]
    # A later clock costs hold at the scan input too: read only at D, the
    # third trial's shifts left the scan link from u_merge.tile_grant[17]
    # into u_merge.tile_grant[22] at -9.3 ps of hold at FF (top closure runs)
    set hold_slack [pin_slack $data_pin slack_min]
    if {$scan_pin ne {}} {
      set hold_slack [expr {min($hold_slack, [pin_slack $scan_pin slack_min])}]
    }
    if {$in_slack >= $skew_target} {
      continue
    }
    set shift [expr {min($skew_target - $in_slack, ($out_slack - $in_slack) / 2.0, $hold_slack - $skew_hold)}]
    set clock_iterm [$inst findITerm [lindex [split $clock_pin /] end]]
    lassign [$inst getLocation] x y
    # A delay buffer goes in only while the shift with one more step stays
    # within 5 ps above the aim, the first step taken as 20 ps and each
    # later one as the last measured: with the check after the step, one
    # buffer of 22.9 ps went ahead of u_merge.tile_grant[27] for an aim of
    # 13.4 ps, which left it 5.5 ps of its 15 ps of hold (a probe of the
    # third trial's edits, where first buffers gave 20.2 to 22.9 ps)
    set before [clock_arrival $clock_pin]
    set step   $skew_step
    set count  0
    while {$count < $skew_max} {
      set arrival [clock_arrival $clock_pin]
      if {$arrival - $before >= $shift - 5.0 || $arrival - $before + $step > $shift + 5.0} {
        break
      }
      delay_pin $clock_iterm $skew_cell ${name}_skew_${pass}_$count $x $y
      incr count
      set step [expr {[clock_arrival $clock_pin] - $arrival}]
    }
    incr skewed
    puts [format "Grant skew, pass %d: %s setup in %.1f ps, out %.1f ps, hold %.1f ps; aim %+.1f ps, %d delay buffers, %+.1f ps" \
            $pass $name $in_slack $out_slack $hold_slack $shift $count [expr {[clock_arrival $clock_pin] - $before}]]
  }

  full_timing_update
}
puts "Grant skew: $skewed shifts of grant registers below $skew_target ps of setup slack"
