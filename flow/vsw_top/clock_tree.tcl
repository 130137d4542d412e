# ============================================================================
# clock_tree.tcl   Clock pins and tree walks of the top
# ============================================================================

# Whether a Liberty pin of a master has a property, looked up once
proc lib_pin_is { master pin property } {
  global lib_pin_cache
  set key [$master getName]/$pin/$property
  if {![info exists lib_pin_cache($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet [$master getName]/$pin] 0]
    set lib_pin_cache($key) [expr {$lib_pin ne "" && [get_property $lib_pin $property]}]
  }
  return $lib_pin_cache($key)
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pins of the SRAMs, which are every macro but the tile
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "vsw_tile"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[lib_pin_is $master [[$iterm getMTerm] getName] is_clock]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

# Walks the tree below a net through buffers and clock gates. Returns a
# dict: registers (clock gate or "free", to register clock pins), leaves
# (buffers that drive free register clock pins) and macros (macro pins).
proc clock_tree_walk { root } {
  set found   [dict create registers {} leaves {} macros {}]
  set queue   [list [list $root free]]
  set visited [dict create]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net group
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict lappend found macros $iterm
        continue
      }
      if {[lib_pin_is $master [[$iterm getMTerm] getName] is_register_clock]} {
        dict update found registers registers {
          dict lappend registers $group [pin_name $iterm]
        }
        set drives_registers 1
        continue
      }
      set next_group [expr {[string match BUF* [$master getName]] ? $group : [$inst getName]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next_group]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_registers && $group eq "free" && $driver ne "NULL"} {
      dict lappend found leaves [$driver getInst]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Input and output pins of a cell
proc input_pin { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# New timing buffer placed at a point in dbu
proc place_buffer { master name x y } {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setSourceType TIMING
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A net and the nets above it in the tree, through buffers only, at most
# count of them. With a point in dbu, a net above is taken only while one
# of its pins lies within TOP_CLOCK_FEED_REACH (um) of the point. Feeds
# from up to three levels above, anywhere on the die, left long clock wires
# in the second release run whose routed delay and slew drifted from the
# estimate: rst_first_n ended 52.1 ps early and 32 register clock pins saw
# up to 126 ps at TT.
proc tree_feeds { net count {x {}} {y {}} } {
  set reach [expr {$::env(TOP_CLOCK_FEED_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set feeds [list $net]
  while {[llength $feeds] < $count} {
    set driver [[lindex $feeds end] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set above [[input_pin [$driver getInst]] getNet]
    if {$x ne {} && [net_distance $above $x $y] > $reach} {
      break
    }
    lappend feeds $above
  }
  return $feeds
}

# Buffer-fed branch nets of a tree, root included: the nets that feed other
# buffers and no register. Clock gates end the walk.
proc tree_branch_nets { root } {
  set nets  {}
  set queue [list $root]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net      [lindex $queue $next]
    set branch   0
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        set branch -1
        break
      }
      set output [[output_pin $inst] getNet]
      if {$output ne "NULL"} {
        set branch 1
        lappend children $output
      }
    }
    if {$branch == 1} {
      lappend nets $net
      lappend queue {*}$children
    }
  }
  return $nets
}

# Mean slow-corner arrival at the loads of a net
proc net_arrival { net } {
  set values {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend values [clock_arrival [pin_name $iterm] slow]
    }
  }
  return [lindex [spread $values] 0]
}

# Feeds for a late entry at a point in dbu, from latest to earliest: its own
# net and the nets above it within TOP_CLOCK_FEED_REACH (tree_feeds), then
# branch nets of the tree anywhere on the die. The builder hangs leaves on
# branches up to 120 um away, and some on another branch than the nearest:
# on the placed top of 8803a72's RTL the latest leaves, 43 to 80 ps after
# the register mean at the slow corner, hung on branch nets 80 to 120 um
# away, from the AXI4 band at the east end and from the spine's middle on a
# branch of the east half, with no net above them within the reach, and
# the AXI4 port registers on them stayed up to 65 ps late through every
# later step (release runs, third run of the reset fixes). The branch nets
# whose arrival lies from 10 to 160 ps before that of the entry's own net
# are taken in bins of 25 ps, the nearest of each bin, at most count of
# them. branch_plan chooses them, for every entry before any is built,
# since a repeater that hangs on a net changes its arrival.
proc branch_plan { root net x y count } {
  set feeds  [tree_feeds $net 5 $x $y]
  set latest [expr {[net_arrival [lindex $feeds end]] - 10.0}]
  set own    [net_arrival $net]
  set bins   [dict create]
  foreach branch [tree_branch_nets $root] {
    if {[lsearch -exact $feeds $branch] >= 0} {
      continue
    }
    set arrival [net_arrival $branch]
    if {$arrival > $latest || $arrival < $own - 160.0} {
      continue
    }
    set bin      [expr {int(($own - $arrival) / 25.0)}]
    set distance [net_distance $branch $x $y]
    if {![dict exists $bins $bin] || $distance < [lindex [dict get $bins $bin] 1]} {
      dict set bins $bin [list $branch $distance]
    }
  }
  set plan {}
  foreach bin [lsort -integer [dict keys $bins]] {
    if {[llength $plan] < $count} {
      lappend plan [dict get $bins $bin]
    }
  }
  return [dict create feeds $feeds plan $plan]
}

# Builds a plan's feeds for an entry at a point in dbu and returns every
# feed of the entry. A branch net farther than the reach is brought to the
# point through BUFx12f repeaters at most the reach apart, so that no new
# wire is longer than the tree scripts' other feeds. Repeaters that no
# choice uses are removed with remove_unloaded_clock_buffers.
proc branch_feeds { plan x y name } {
  set reach [expr {$::env(TOP_CLOCK_FEED_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set feeds [dict get $plan feeds]
  set taken 0
  foreach choice [dict get $plan plan] {
    lassign $choice feed distance
    set repeats [expr {max(0, int(ceil($distance / double($reach))) - 1)}]
    lassign [nearest_pin $feed $x $y] from_x from_y
    for {set step 1} {$step <= $repeats} {incr step} {
      set fraction [expr {$step / double($repeats + 1)}]
      set repeater [place_buffer BUFx12f_ASAP7_75t_L ${name}_express_${taken}_$step \
                      [expr {$from_x + ($x - $from_x) * $fraction}] [expr {$from_y + ($y - $from_y) * $fraction}]]
      set output   [odb::dbNet_create [ord::get_db_block] ${name}_express_${taken}_${step}_net]
      $output setSigType CLOCK
      [input_pin $repeater] connect $feed
      [output_pin $repeater] connect $output
      set feed $output
    }
    lappend feeds $feed
    incr taken
  }
  return $feeds
}

# The cell pin of a net nearest to a point in dbu: its location and
# distance, or an empty list for a net without cell pins
proc nearest_pin { net x y } {
  set nearest {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq {} || $length < [lindex $nearest 2]} {
      set nearest [list $pin_x $pin_y $length]
    }
  }
  return $nearest
}

# Distance in dbu from a point to the nearest cell pin of a net
proc net_distance { net x y } {
  set nearest [nearest_pin $net $x $y]
  return [expr {$nearest eq {} ? 1e12 : [lindex $nearest 2]}]
}

# The cell of a list nearest to a point in dbu, and its distance
proc nearest_cell { cells x y } {
  set nearest  {}
  set distance {}
  foreach cell $cells {
    lassign [$cell getLocation] cell_x cell_y
    set length [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$distance eq {} || $length < $distance} {
      set nearest  $cell
      set distance $length
    }
  }
  return [list $nearest $distance]
}

# New buffer between a net and all its loads, placed at a point in dbu
proc buffer_loads { net master name x y } {
  set block  [ord::get_db_block]
  set buffer [place_buffer $master $name $x $y]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [input_pin $buffer] connect $net
  [output_pin $buffer] connect $output
  return $buffer
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Clock arrival of a pin, rising edge: late at the slow corner, early at the
# fast one
proc clock_arrival { name {corner slow} } {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  return [get_property [get_pins $name] $property]
}

# The tile's internal clock latency at a corner, rising edge, as its view
# states it (max_clock_tree_path)
proc tile_latency { corner } {
  set variable [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
  if {![info exists ::env($variable)]} {
    return 0.0
  }
  foreach path $::env($variable) {
    if {![string match *vsw_tile* [file tail $path]]} {
      continue
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
           $text -> latency]} {
      return $latency
    }
  }
  return 0.0
}

# Clock pin of a register, or nothing for another cell
proc register_clock_pin { inst } {
  foreach iterm [$inst getITerms] {
    if {[lib_pin_is [$inst getMaster] [[$iterm getMTerm] getName] is_register_clock]} {
      return [pin_name $iterm]
    }
  }
  return {}
}

# Mean, least and greatest of a list
proc spread { values } {
  if {![llength $values]} {
    error "spread: no values"
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [expr {$total / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Mean clock arrival at every register of a walk
proc register_mean { walk corner } {
  set values {}
  dict for {group pins} [dict get $walk registers] {
    lappend values {*}[lmap pin $pins {clock_arrival $pin $corner}]
  }
  return [lindex [spread $values] 0]
}

# Arrivals by clock gate and at the tiles against the registers' mean
proc report_clock_balance { root } {
  set walk [clock_tree_walk $root]
  foreach corner {slow fast} {
    set mean [register_mean $walk $corner]
    puts [format "Clock arrival at %s, rising edge, register mean %.1f ps" $corner $mean]
    puts [format "  %-40s %6s %8s %8s %8s" Group Pins Mean Least Greatest]
    dict for {group pins} [dict get $walk registers] {
      set values [lmap pin $pins {clock_arrival $pin $corner}]
      puts [format "  %-40s %6d %8.1f %8.1f %8.1f" $group [llength $pins] {*}[spread $values]]
    }
    set port_values [lmap pin [port_path_register_pins] {clock_arrival $pin $corner}]
    if {[llength $port_values]} {
      puts [format "  %-40s %6d %8.1f %8.1f %8.1f" "port registers" [llength $port_values] \
              {*}[spread $port_values]]
    } else {
      puts [format "  %-40s %6d" "port registers" 0]
    }
    set latency [tile_latency $corner]
    foreach iterm [dict get $walk macros] {
      set arrival [clock_arrival [pin_name $iterm] $corner]
      if {[[[$iterm getInst] getMaster] getName] eq "vsw_tile"} {
        puts [format "  %-40s pin %8.1f  with internal %.1f: %8.1f, %+.1f to the mean" [pin_name $iterm] \
                $arrival $latency [expr {$arrival + $latency}] [expr {$arrival + $latency - $mean}]]
      } else {
        puts [format "  %-40s pin %8.1f, %+.1f to the mean" [pin_name $iterm] $arrival [expr {$arrival - $mean}]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Whether a cell passes data on, rather than being a macro or having a
# clock input. A clock gate ends a data path at its enable: its output
# feeds registers by their clock, not by their data.
proc is_logic_cell { inst } {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [lib_pin_is $master [[$iterm getMTerm] getName] is_clock]} {
      return 0
    }
  }
  return 1
}

# Clock pins of every register that captures from an input port or launches
# to an output port, through any logic, as the sign-off's clock check counts
# them. Macros end the walk and are not counted. scan_en is left out: it
# reaches every scan flop but changes only between modes.
proc port_path_register_pins {} {
  set pins    {}
  set visited [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [$bterm getName] in {clk cfg_clk scan_en}} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    for {set next 0} {$next < [llength $queue]} {incr next} {
      set net [lindex $queue $next]
      if {[dict exists $visited $input/[$net getName]]} {
        continue
      }
      dict set visited $input/[$net getName] 1
      if {$input} {
        set insts [lmap iterm [$net getITerms] {
          expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
        }]
      } else {
        set driver [$net getFirstOutput]
        set insts  [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
      }
      foreach inst $insts {
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set clock_pin [register_clock_pin $inst]
        if {$clock_pin ne {}} {
          lappend pins $clock_pin
        } elseif {[is_logic_cell $inst]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
              continue
            }
            if {($input && [$iterm isOutputSignal]) || (!$input && [$iterm isInputSignal])} {
              lappend queue [$iterm getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Moves the port registers of a clock tree that arrive more than a
# tolerance from its register mean (slow corner) onto buffers of their own.
# The registers on one leaf net that are early, or late, form one group.
# Each group's buffer stands at the group's centre and is fed either from
# the leaf net itself behind up to four delay buffers (later) or from the
# tree up to four buffer levels above the leaf (earlier), whichever lies
# nearest the mean. Returns the number of registers moved.
proc balance_port_registers { root tag tolerance } {
  set block  [ord::get_db_block]
  set walk   [clock_tree_walk $root]
  set mean   [register_mean $walk slow]
  set in_tree [dict create]
  dict for {group names} [dict get $walk registers] {
    foreach name $names {
      dict set in_tree $name 1
    }
  }

  set groups [dict create]
  foreach name [port_path_register_pins] {
    if {![dict exists $in_tree $name]} {
      continue
    }
    set offset [expr {[clock_arrival $name slow] - $mean}]
    if {abs($offset) <= $tolerance} {
      continue
    }
    set iterm [$block findITerm $name]
    set key   [[$iterm getNet] getName]/[expr {$offset > 0 ? "late" : "early"}]
    dict lappend groups $key $iterm
  }

  if {![dict size $groups]} {
    return 0
  }

  set entries {}
  set index   0
  dict for {key pins} $groups {
    set net [[lindex $pins 0] getNet]
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }
    set name   clkbuf_port_${tag}_$index
    set buffer [place_buffer BUFx4_ASAP7_75t_L $name $x $y]
    set output [odb::dbNet_create $block clknet_port_${tag}_$index]
    $output setSigType CLOCK
    [output_pin $buffer] connect $output
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $output
    }
    # Feeds from latest to earliest: the leaf net, then the nets above it
    lappend entries [dict merge [delay_chain $name clknet_port_${tag}_$index $x $y] \
                       [dict create input [input_pin $buffer] above [tree_feeds $net 5 $x $y] \
                          pins [lmap iterm $pins {pin_name $iterm}]]]
    incr index
  }

  set moved 0
  foreach entry $entries result [choose_feeds $entries $mean] {
    lassign $result choice arrival
    incr moved [llength [dict get $entry pins]]
    puts [format "Port registers %-28s %3d pins, feed %d above the leaf, %d delay buffers: %.1f ps against a mean of %.1f ps" \
            [[[dict get $entry input] getInst] getName] [llength [dict get $entry pins]] {*}$choice $arrival $mean]
  }
  return $moved
}

# Moves the clock gates of a tree whose registers arrive on average more
# than a tolerance from the register mean (slow corner). The tree builder
# balances gated branches against the free ones only coarsely. Each such
# gate's clock input is fed from up to four buffer levels above its own
# feed (earlier) or from its own feed behind up to four delay buffers
# (later), whichever brings its registers nearest the mean. Returns the
# number of gates moved.
proc balance_clock_gates { root tag tolerance } {
  set block   [ord::get_db_block]
  set walk    [clock_tree_walk $root]
  set mean    [register_mean $walk slow]
  set entries {}
  dict for {group names} [dict get $walk registers] {
    if {$group eq "free"} {
      continue
    }
    set offset [expr {[lindex [spread [lmap name $names {clock_arrival $name slow}]] 0] - $mean}]
    if {abs($offset) <= $tolerance} {
      continue
    }
    set gate  [$block findInst $group]
    set input {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [lib_pin_is [$gate getMaster] [[$iterm getMTerm] getName] is_clock]} {
        set input $iterm
      }
    }
    if {$input eq {}} {
      error "$group heads a branch of the $tag tree but has no clock input"
    }
    lassign [$gate getLocation] x y
    set index [llength $entries]
    lappend entries [dict merge [delay_chain clkbuf_gate_${tag}_$index clknet_gate_${tag}_$index $x $y] \
                       [dict create input $input above [tree_feeds [$input getNet] 5 $x $y] pins $names]]
  }

  if {![llength $entries]} {
    return 0
  }

  foreach entry $entries result [choose_feeds $entries $mean] {
    lassign $result choice arrival
    puts [format "Clock gate %-44s %4d pins, feed %d above its own, %d delay buffers: %.1f ps against a mean of %.1f ps" \
            [[[dict get $entry input] getInst] getName] [llength [dict get $entry pins]] {*}$choice $arrival $mean]
  }
  return [llength $entries]
}

# Moves every free register clock pin that lies farther than a reach (um)
# from its leaf buffer onto the nearest leaf within the reach. The tree
# builder's leaves of the second release run held registers up to 128 um
# away from their buffer (u_link_in.empty_q[1] on a leaf of the write
# buffer's registers), whose routed wires missed the clock pin slew limit.
# Returns the pins moved and the pins left without a leaf in reach.
proc gather_leaf_outliers { root reach } {
  set reach  [expr {$reach * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set walk   [clock_tree_walk $root]
  set leaves [lsort -unique [dict get $walk leaves]]
  set free   [dict create]
  if {[dict exists [dict get $walk registers] free]} {
    foreach name [dict get [dict get $walk registers] free] {
      dict set free $name 1
    }
  }
  set moved 0
  set left  0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    foreach iterm [[[output_pin $leaf] getNet] getITerms] {
      if {![$iterm isInputSignal] || ![dict exists $free [pin_name $iterm]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $reach} {
        continue
      }
      lassign [nearest_cell $leaves $x $y] nearest distance
      if {$distance > $reach} {
        puts [format "Register clock pin %s lies %.1f um from the nearest leaf, left on its own" \
                [pin_name $iterm] [expr {$distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
        incr left
        continue
      }
      set net [[output_pin $nearest] getNet]
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  return [list $moved $left]
}

# Moves the leaf buffers of a tree's free branch whose registers arrive on
# average more than a tolerance from the register mean (slow corner), in one
# direction: late leaves ("late") are fed from a net above their own feed or
# another branch net (branch_feeds), early ones ("early") from their own
# feed behind up to four delay buffers, whichever brings their registers
# nearest the mean. A late leaf's feed is counted from its own net (0)
# towards earlier ones.
# The tree builder left the free registers of the fifth top run spread from
# 700 to 840 ps at its own estimate, against a mean of 738 ps, and the
# latest leaf launched the tiles' grant registers 89 ps after the mean once
# routed (top routing run). Returns the number of leaves moved.
proc balance_register_leaves { root tag tolerance direction } {
  set walk    [clock_tree_walk $root]
  set mean    [register_mean $walk slow]
  set free    [dict create]
  if {[dict exists [dict get $walk registers] free]} {
    foreach name [dict get [dict get $walk registers] free] {
      dict set free $name 1
    }
  }
  # Leaves in name order, so that the new cells' names repeat from run to run
  set chosen {}
  foreach leaf [lsort -unique [dict get $walk leaves]] {
    lappend chosen [list [$leaf getName] $leaf]
  }
  set plans   {}
  set entries {}
  foreach pair [lsort -index 0 $chosen] {
    set leaf  [lindex $pair 1]
    set input [input_pin $leaf]
    set names {}
    foreach iterm [[[output_pin $leaf] getNet] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $free [pin_name $iterm]]} {
        lappend names [pin_name $iterm]
      }
    }
    if {![llength $names]} {
      continue
    }
    set offset [expr {[lindex [spread [lmap name $names {clock_arrival $name slow}]] 0] - $mean}]
    if {($direction eq "late" && $offset <= $tolerance) || ($direction eq "early" && $offset >= -$tolerance)} {
      continue
    }
    lassign [$leaf getLocation] x y
    set index [llength $plans]
    set name  clkbuf_leaf_${tag}_$index
    if {$direction eq "late"} {
      lappend plans [list $name $index $x $y $input $names [branch_plan $root [$input getNet] $x $y 5]]
    } else {
      lappend entries [dict merge [delay_chain $name clknet_leaf_${tag}_$index $x $y] \
                         [dict create input $input above [list [$input getNet]] pins $names]]
      lappend plans {}
    }
  }
  foreach item $plans {
    if {![llength $item]} {
      continue
    }
    lassign $item name index x y input names plan
    lappend entries [dict merge [delay_chain $name clknet_leaf_${tag}_$index $x $y 0] \
                       [dict create input $input above [branch_feeds $plan $x $y $name] pins $names]]
  }

  if {![llength $entries]} {
    return 0
  }

  foreach entry $entries result [choose_feeds $entries $mean] {
    lassign $result choice arrival
    puts [format "Register leaf %-36s %4d pins, feed %d above its own, %d delay buffers: %.1f ps against a mean of %.1f ps" \
            [[[dict get $entry input] getInst] getName] [llength [dict get $entry pins]] {*}$choice $arrival $mean]
  }
  puts "Feed repeaters left without loads and removed: [remove_unloaded_clock_buffers]"
  estimate_parasitics -placement
  return [llength $entries]
}

# Wires the clock input of an entry (a port-register buffer or a clock
# gate) to the feed that is a number of levels above its own, or to its own
# feed behind a number of delay buffers
proc wire_feed { entry level delays } {
  set above [dict get $entry above]
  set feed  [lindex $above [expr {min($level, [llength $above] - 1)}]]
  set input [dict get $entry input]
  foreach delay [dict get $entry delays] {
    foreach iterm [$delay getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
  }
  $input disconnect
  for {set link 0} {$link < $delays} {incr link} {
    set delay [lindex [dict get $entry delays] $link]
    [input_pin $delay] connect $feed
    set feed [lindex [dict get $entry links] $link]
    [output_pin $delay] connect $feed
  }
  $input connect $feed
}

# Delay buffers and their nets for one entry, placed at a point in dbu
proc delay_chain { name net_name x y {count 4} } {
  set block  [ord::get_db_block]
  set delays {}
  set links  {}
  for {set link 0} {$link < $count} {incr link} {
    lappend delays [place_buffer BUFx2_ASAP7_75t_L ${name}_delay_$link $x $y]
    set link_net [odb::dbNet_create $block ${net_name}_delay_$link]
    $link_net setSigType CLOCK
    lappend links $link_net
  }
  return [dict create delays $delays links $links]
}

# Tries every feed choice on all entries at once, since each try needs new
# parasitics, and keeps for each the one whose mean arrival over its pins
# lies nearest the target. The unused delay buffers are removed. Choices run
# from earliest to latest: a feed above the entry's own, or its own feed
# behind a number of delay buffers.
proc choose_feeds { entries target } {
  set levels 1
  set chain  0
  foreach entry $entries {
    set levels [expr {max($levels, [llength [dict get $entry above]])}]
    set chain  [expr {max($chain, [llength [dict get $entry delays]])}]
  }
  set choices {}
  for {set level [expr {$levels - 1}]} {$level > 0} {incr level -1} {
    lappend choices [list $level 0]
  }
  for {set delays 0} {$delays <= $chain} {incr delays} {
    lappend choices [list 0 $delays]
  }
  foreach choice $choices {
    foreach entry $entries {
      wire_feed $entry {*}$choice
    }
    estimate_parasitics -placement
    foreach entry $entries {
      set input   [dict get $entry input]
      set arrival [lindex [spread [lmap name [dict get $entry pins] {clock_arrival $name}]] 0]
      if {![info exists best($input)] || abs($arrival - $target) < abs([lindex $best($input) 1] - $target)} {
        set best($input) [list $choice $arrival]
      }
    }
  }
  set chosen {}
  foreach entry $entries {
    lassign $best([dict get $entry input]) choice arrival
    wire_feed $entry {*}$choice
    foreach delay [lrange [dict get $entry delays] [lindex $choice 1] end] {
      odb::dbInst_destroy $delay
    }
    foreach link [lrange [dict get $entry links] [lindex $choice 1] end] {
      odb::dbNet_destroy $link
    }
    lappend chosen [list $choice $arrival]
  }
  estimate_parasitics -placement
  return $chosen
}

# Clock buffers whose loads have all moved away are removed, up the tree as
# far as that leaves others without loads. The tree builder's dummy loads
# have no output net and stay.
proc remove_unloaded_clock_buffers {} {
  set removed 1
  set total   0
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[output_pin $inst] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
    incr total $removed
  }
  return $total
}
