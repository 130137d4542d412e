# ============================================================================
# eco_ports.tcl   Late port registers taken higher up the routed tree
# ============================================================================

# Sourced on the routed, extracted top before the repairs: by eco_sinks.tcl
# in the first repair round, before any other tree edit, and alone as the
# second round's ECO_PRE_REPAIR_TCL (top.mk). Arrivals are read on the
# extracted wires; a net that an edit creates has no parasitics until the
# repair that follows estimates it, so a reading through new nets is early
# (below).
source [file join $::env(DESIGN_DIR) clock_tree.tcl]
source [file join $::env(DESIGN_DIR) tree_edits.tcl]
source [file join $::env(DESIGN_DIR) .. lib timing_update.tcl]

set ports_block    [ord::get_db_block]
set ports_cell     BUFx4_ASAP7_75t_L
set ports_repeater BUFx8_ASAP7_75t_L

# The port delays count from the port registers' mean arrival, and sign-off
# holds each of them within 5% of the period of it. A port register whose
# whole branch is late stays late through the edits below:
# u_wcb.line_mask[37], the last register of scan chain 10, hangs on
# clkbuf_port_core_5 at the end of a 160 um branch from
# clkbuf_2_2_0_clk_regs through two repair buffers, and read 68.4 ps after
# the mean in the first tree-edit trial. Port registers later than the mean
# by more than TOP_ECO_PORT_TOLERANCE (ps, slow corner) are taken off their
# net, a group for each net. They are chosen before any other edit, on the
# extracted wires: after the slow-buffer repeaters of eco_sinks.tcl, the
# estimates put no port
# register more than 22.8 ps after the mean, where sign-off read 68.4 ps.
# Each group gets a buffer at its centre, fed through a repeater halfway
# from a net higher up the tree. Each level up to six above the group's net
# is tried on the estimated wires, and the one whose arrival at the group
# comes nearest the mean is kept.
#
# The first round's other edits and its routing move the arrivals again, so
# the step runs once more, alone, on the first round's extracted wires,
# where the clock wires that it leaves unchanged keep their routes. Sign-off
# reads the spread wider than the flow does: on the second-round trial's
# routed database the flow put u_wcb.line_mask[81] 40.7 ps after the port
# mean and the latest u_link_in.link_data registers 35.2 ps after it, where
# sign-off read 52.4 and 43.4 ps (top closure runs). The second round's
# tolerance is therefore 30 ps (top.mk).

# A group of one or two registers is hung instead on the nearest leaf net
# within 30 um whose registers arrive within 10 ps of the port mean on the
# extracted wires, so that no new net carries its clock: the step reads a
# new net before it has parasitics, and a register moved 134 um through new
# nets read 589.8 ps here and 643.3 ps once routed (top closure runs).
set ports_leaf_group  2
set ports_leaf_reach  [expr {30 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set ports_leaf_window 10.0

# Leaf net near a point whose registers' mean arrival lies within the window
# of a target, nearest the target; empty if none. A net that an earlier
# group's edit made in the same step is not excluded, and is read without
# parasitics: the first round of the clean-clone chain hung one register on
# clkbuf_port_clk_0_net that way (top closure runs).
proc port_leaf { leaves x y reach target window exclude } {
  set best {}
  foreach leaf $leaves {
    set net [[output_pin $leaf] getNet]
    if {$net eq "NULL" || [$net getName] eq $exclude} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
      continue
    }
    set pins [register_pins $net]
    if {![llength $pins]} {
      continue
    }
    set arrival [mean_arrival $pins]
    if {abs($arrival - $target) <= $window && ($best eq {} || abs($arrival - $target) < abs([lindex $best 1] - $target))} {
      set best [list $net $arrival]
    }
  }
  return $best
}

# Removes the buffers that drive a net left without loads, and those above
# them that are left so in turn, with their nets. Returns their number.
proc drop_unloaded_buffers { net } {
  set removed 0
  while {![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $removed
    }
    set feed [[input_pin [$driver getInst]] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    destroy_wire $feed
    incr removed
    set net $feed
  }
  return $removed
}

set port_tolerance $::env(TOP_ECO_PORT_TOLERANCE)
set port_groups    0
foreach root_name {clk cfg_clk} {
  set walk    [clock_tree_walk [[$ports_block findBTerm $root_name] getNet]]
  set in_tree [dict create]
  dict for {group names} [dict get $walk registers] {
    foreach name $names {
      dict set in_tree $name 1
    }
  }
  set port_pins [lmap name [port_path_register_pins] {
    expr {[dict exists $in_tree $name] ? $name : [continue]}
  }]
  if {![llength $port_pins]} {
    continue
  }
  set port_mean [lindex [spread [lmap name $port_pins {clock_arrival $name}]] 0]
  set late [dict create]
  foreach name $port_pins {
    if {[clock_arrival $name] - $port_mean > $port_tolerance} {
      set iterm [$ports_block findITerm $name]
      dict lappend late [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net_name group} $late {
    set net    [$ports_block findNet $net_name]
    set before [mean_arrival $group]
    lassign [pins_centre $group] centre_x centre_y
    if {[llength $group] <= $ports_leaf_group} {
      # Walked again, since an earlier group may have removed leaf buffers
      set leaves [dict get [clock_tree_walk [[$ports_block findBTerm $root_name] getNet]] leaves]
      set leaf [port_leaf $leaves $centre_x $centre_y $ports_leaf_reach $port_mean \
                  $ports_leaf_window $net_name]
      if {$leaf ne {}} {
        lassign $leaf leaf_net leaf_arrival
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $leaf_net
        }
        destroy_wire $leaf_net
        destroy_wire $net
        set removed [drop_unloaded_buffers $net]
        full_timing_update
        incr port_groups
        puts [format "Late port registers: %d on %s, %.1f ps against a port mean of %.1f ps, moved to leaf net %s whose registers arrive at %.1f ps, %d buffers without loads removed" \
                [llength $group] $net_name $before $port_mean [$leaf_net getName] $leaf_arrival $removed]
        continue
      }
    }
    # A small group with no leaf in reach, or a larger one, is fed from
    # higher up the tree
    set feeds [nets_above $net 6]
    if {![llength $feeds]} {
      puts [format "Late port registers: %d on %s at %.1f ps, no buffer above the net" \
              [llength $group] $net_name $before]
      continue
    }
    # The first round's buffers keep their names
    set index $port_groups
    while {[$ports_block findInst clkbuf_port_${root_name}_$index] ne "NULL"} {
      incr index
    }
    set name     port_${root_name}_$index
    set buffer   [buffer_pins $net $ports_cell clkbuf_$name $centre_x $centre_y $group]
    set repeater [buffer_pins [lindex $feeds 0] $ports_repeater clkbuf_${name}_repeater \
                    $centre_x $centre_y [list [input_pin $buffer]]]
    set best  {}
    set level 0
    foreach feed $feeds {
      incr level
      lassign [[[$feed getFirstOutput] getInst] getLocation] feed_x feed_y
      $repeater setLocation [expr {round(($feed_x + $centre_x) / 2.0)}] [expr {round(($feed_y + $centre_y) / 2.0)}]
      [input_pin $repeater] disconnect
      [input_pin $repeater] connect $feed
      full_timing_update
      set arrival [mean_arrival $group]
      if {$best eq {} || abs($arrival - $port_mean) < abs([lindex $best 2] - $port_mean)} {
        set best [list $feed $level $arrival [$repeater getLocation]]
      }
      if {$arrival < $port_mean} {
        break
      }
    }
    lassign $best feed level arrival location
    $repeater setLocation {*}$location
    [input_pin $repeater] disconnect
    [input_pin $repeater] connect $feed
    destroy_wire $feed
    destroy_wire $net
    drop_unloaded_buffers $net
    full_timing_update
    incr port_groups
    puts [format "Late port registers: %d on %s, %.1f ps against a port mean of %.1f ps, fed %d levels above through %s: %.1f ps" \
            [llength $group] $net_name $before $port_mean $level [$repeater getName] [mean_arrival $group]]
  }
}
puts "Late port registers: $port_groups groups moved"
