# ============================================================================
# eco.tcl   One repair round on the routed, extracted block
# ============================================================================

# Runs once a round in a flow variant of its own (ECO_ROUND from 1 to
# ECO_ROUNDS). Round 1 reads the base variant's routed block and its
# parasitics, every later round the database and parasitics of the round
# before. Only the nets of new, resized, moved or reconnected cells are
# routed again, so the other nets keep the wires that were extracted. A round
# that leaves no marker and no setup, hold, slew or capacitance violation on
# its own extracted parasitics, or the last round, writes the variant's
# 6_1_fill.odb, from which the stock final report and GDS steps go on.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set round   $::env(ECO_ROUND)
set started [clock seconds]
if {$round == 1} {
  set database   $::env(ECO_DATABASE)
  set parasitics $::env(ECO_SPEF)
} else {
  set database   $::env(RESULTS_DIR)/5_eco_round[expr {$round - 1}].odb
  set parasitics $::env(RESULTS_DIR)/5_eco_round[expr {$round - 1}].spef
}
read_db $database
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $parasitics
}

set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Slack at each corner and the count of slew and capacitance violators;
# returns 1 when nothing is violated
proc report_corners { label } {
  set clean 1
  foreach corner [sta::scenes] {
    set setup [sta::worst_slack -corner $corner -max]
    set hold  [sta::worst_slack -corner $corner -min]
    puts [format "%-10s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
            $label $corner $setup [sta::total_negative_slack -corner $corner -max] \
            $hold [sta::total_negative_slack -corner $corner -min]]
    if {$setup < 0 || $hold < 0} {
      set clean 0
    }
  }
  set slew        [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "%-10s slew violators %d  capacitance violators %d" $label $slew $capacitance]
  return [expr {$clean && $slew == 0 && $capacitance == 0}]
}

report_corners "round $round"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers

# Master, location and the net of each pin, to find what the repair changed
proc cell_key { inst } {
  set key [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend key [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $key
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_key $inst]
}

source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental

# Nets that the repair changes are estimated from placement, the others
# keep their extracted parasitics
est::set_parasitics_src placement

# A level's own edits that need the extracted wires, such as the top's tile
# clocks (ECO_PRE_REPAIR_TCL). They are made once, in the first round.
if {$round == 1} {
  source_env_var_if_exists ECO_PRE_REPAIR_TCL
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# Setup is repaired before hold, by sizing, threshold swaps and buffers.
# Removing buffers would reroute more nets for little gain.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Unchanged cells are locked while the rows are legalized, so that only new
# and resized cells move, and set free again after
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

proc destroy_wires { nets } {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc add_signal_net { nets_name net } {
  upvar 1 $nets_name nets
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set nets [$net getName] $net
  }
}

# Every pin of a new, resized or moved cell and each pin that changed its
# net, with the nets that such pins left, and the former nets of removed
# cells
set changed {}
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set key  [cell_key $inst]
  if {![dict exists $before $name]} {
    set old {}
  } else {
    set old [dict get $before $name]
    dict unset before $name
    if {$old eq $key} {
      continue
    }
  }
  lappend changed $inst
  set whole [expr {[lrange $old 0 3] ne [lrange $key 0 3]}]
  foreach iterm [$inst getITerms] old_net [lrange $old 4 end] {
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$whole || $net_name ne $old_net} {
      add_signal_net nets $net
      if {$old_net ne ""} {
        add_signal_net nets [$block findNet $old_net]
      }
    }
  }
}
dict for {name old} $before {
  foreach net_name [lrange $old 4 end] {
    if {$net_name ne ""} {
      add_signal_net nets [$block findNet $net_name]
    }
  }
}
destroy_wires $nets
puts "ECO round $round: cells new, resized, moved or reconnected [llength $changed], removed [dict size $before], nets without wires [dict size $nets]"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signal nets of the cells within a micron and one row of any changed cell
proc neighbour_nets { block changed } {
  set units    [$block getDbUnitsPerMicron]
  set reach_x  $units
  set reach_y  [[[lindex [$block getRows] 0] getSite] getHeight]
  set bin_size [expr {5 * $units}]
  set bins     [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}]" $inst
  }

  set nets [dict create]
  foreach inst $changed {
    set box    [$inst getBBox]
    set x_low  [expr {[$box xMin] - $reach_x}]
    set x_high [expr {[$box xMax] + $reach_x}]
    set y_low  [expr {[$box yMin] - $reach_y}]
    set y_high [expr {[$box yMax] + $reach_y}]
    for {set bin_x [expr {$x_low / $bin_size - 1}]} {$bin_x <= $x_high / $bin_size} {incr bin_x} {
      for {set bin_y [expr {$y_low / $bin_size - 1}]} {$bin_y <= $y_high / $bin_size} {incr bin_y} {
        if {![dict exists $bins "$bin_x,$bin_y"]} {
          continue
        }
        foreach other [dict get $bins "$bin_x,$bin_y"] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high ||
              [$other_box yMax] < $y_low || [$other_box yMin] > $y_high} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
              add_signal_net nets $net
            }
          }
        }
      }
    }
  }
  return $nets
}

# The router's names escape brackets, the database's do not
proc find_by_router_name { block kind name } {
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {\\ ""} $name]]
  }
  return $object
}

proc count_markers { report } {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Nets with at least two pins and no wire, which the router will route
proc unrouted_nets { block } {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}

# The router can stop with DRT-1231 (a pin without an access point) on a
# net that the repair did not touch. On the top it stops so on the same
# scan-enable pin even when the routed base variant is routed again
# unchanged. The named pin's net and the nets of every cell beside a changed
# cell then lose their wires, and the block is routed again, at most
# ECO_ROUTE_ATTEMPTS times in all.
set drc_report $::env(REPORTS_DIR)/5_eco_round${round}_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set ::route_summary {}

proc route_block { block changed } {
  global route_args drc_report round
  set neighbours_cleared 0
  for {set attempt 1} {1} {incr attempt} {
    set unrouted [unrouted_nets $block]
    file delete $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]

    set nets [dict create]
    if {$failed} {
      set pins [regexp -all -inline {DRT-1231\]\s+Pin\s+(\S+)} "$route_log\n$message"]
      if {![llength $pins]} {
        error "ECO round $round: detailed routing failed: $message"
      }
      foreach {match pin} $pins {
        set iterm [find_by_router_name $block ITerm $pin]
        if {$iterm eq "NULL"} {
          error "ECO round $round: the router named pin $pin, which is not in the block"
        }
        add_signal_net nets [$iterm getNet]
      }
      if {!$neighbours_cleared} {
        set nets [dict merge $nets [neighbour_nets $block $changed]]
        set neighbours_cleared 1
      }
      set outcome "stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins"
    } else {
      set outcome "[count_markers $drc_report] markers"
    }
    lappend ::route_summary "attempt $attempt: $unrouted nets routed, $outcome"
    puts "ECO round $round routing attempt $attempt: $unrouted nets routed, $outcome"

    if {!$failed} {
      return
    }
    if {![dict size $nets]} {
      error "ECO round $round: detailed routing stopped and no net is left to route again: $message"
    }
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
      error "ECO round $round: detailed routing stopped in each of $attempt attempts: $message"
    }
    destroy_wires $nets
    puts "ECO round $round: [dict size $nets] nets lose their wires for attempt [expr {$attempt + 1}]"
  }
}

route_block $block $changed

# Antenna repair after routing, as the base variant's routing step does it
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set antenna_rounds 0
  while {$antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {
    incr antenna_rounds
    if {![repair_antennas]} {
      break
    }
    route_block $block $changed
  }
}

if {![design_is_routed]} {
  error "ECO round $round left nets unrouted"
}
set markers [count_markers $drc_report]
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_round${round}_antennas.log

# ----------------------------------------------------------------------------
# Fill and extraction
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written ahead of extraction, as the stock final report
# writes 6_final.odb, because extraction rewrites every signal wire in its
# own order. A round that read such a database began its detailed routing
# with some 490,000 markers.
file mkdir $::env(RESULTS_DIR)
set round_database $::env(RESULTS_DIR)/5_eco_round${round}.odb
write_db $round_database

# Extracted as the stock final report does, then read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco_round${round}.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

set clean [report_corners "round $round extracted"]
set clean [expr {$clean && $markers == 0}]
puts [format "ECO round %d: changed cells %d, nets rerouted %s, markers %d, setup WNS %.1f ps, hold WNS %.1f ps slow %.1f ps fast, slew violators %d, %.1f min" \
        $round [llength $changed] [join $::route_summary "; "] $markers \
        [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] \
        [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count] \
        [expr {([clock seconds] - $started) / 60.0}]]

if {$clean || $round >= $::env(ECO_ROUNDS)} {
  puts "ECO round $round ends the repair: [expr {$clean ? {no violation left} : {last round}}]"
  file copy -force $round_database $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}
