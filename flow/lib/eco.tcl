# ============================================================================
# eco.tcl   Slew, setup and hold repair on the routed block
# ============================================================================

# Runs once a round, in a flow variant of its own. It reads a routed, filled
# block with its extracted parasitics (ECO_DATABASE, ECO_SPEF: the base
# variant's for the first round, the previous round's final database for
# each later one), repairs slew, setup and hold, routes the block again
# and writes the variant's 6_1_fill.odb, from which the stock final report
# and GDS steps go on.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

foreach corner [sta::scenes] {
  puts [format "routed  %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
          [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
          [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Master and location of a cell, to find what the repair changed
proc cell_key { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_key $inst]
}

remove_fillers
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental

# Nets that the repair changes are estimated from placement, the others
# keep their extracted parasitics. Slew and capacitance are repaired first
# with a margin: the flow's last such repair ran on global-route estimates,
# and 204 pins of the third top run missed the slew limit once extracted.
est::set_parasitics_src placement

# A level's own edits that need the extracted wires, such as the top's
# tile clocks (ECO_PRE_REPAIR_TCL)
source_env_var_if_exists ECO_PRE_REPAIR_TCL
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# Setup is repaired on the extracted wires before hold, by sizing, threshold
# swaps and buffers; removing buffers would reroute more nets for little gain.
# Hold repair then keeps the setup slack that is left.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move. The others are locked while the rows are
# legalized, then set free again.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex [cell_key $inst] 0]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell gets new guides from the
# incremental global route; the other nets keep their guides
set nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_key $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO cells new, resized or moved: $changed, nets with new guides: [dict size $nets]"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# The router computes the pins' access points afresh in this session, and
# they need not be those at which the base variant's wires meet the pins.
# With those wires kept, a later pass that ripped up such a net beside a
# changed cell found no access point inside its window and stopped with
# DRT-1231 (sixth top run, on scan-enable pins of cells that the repair had
# not touched). Every signal wire is therefore destroyed, and the block is
# routed again from its guides, as the base variant was.
#
# The clock nets that the repair left unchanged keep their wires, so that
# the tree's arrivals stay those that were extracted. Routed again, they
# had moved the skew between neighbouring registers enough that scan links
# repaired to 8 ps of hold read -4.5 ps at sign-off (first tree-edit trial).
# Their non-default rule of double width and spacing is taken off first:
# the seventh top run's base variant, routed again unchanged with the rule
# on, gave 181 spacing markers between those nets and the supply rails on
# M1 and M2, and the eighth run's base variant gave none without it (top
# routing run, top closure runs). The kept wires keep the width at which
# they were routed.
set rules_cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules_cleared
  }
}
set destroyed 0
set kept_clock 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && ![dict exists $nets [$net getName]]} {
    incr kept_clock
    continue
  }
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "ECO signal wires destroyed before routing: $destroyed, clock nets kept: $kept_clock, non-default rules taken off: $rules_cleared"

# The router's names escape brackets, the database's do not
proc find_by_router_name { block kind name } {
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {\\ ""} $name]]
  }
  return $object
}

# A kept clock wire can still stop the router with DRT-1231 where a pass
# rips it up. Every net of the named pin's cell then loses its wires, and the
# block is routed again, at most ECO_ROUTE_ATTEMPTS times in all.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
                  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\]\s+Pin\s+(\S+)} "$route_log\n$message"]
  if {![llength $pins] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
    error "ECO detailed routing failed in attempt $attempt: $message"
  }
  set freed 0
  foreach {match pin} $pins {
    set iterm [find_by_router_name $block ITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO routing: the router named pin $pin, which is not in the block"
    }
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  puts "ECO routing attempt $attempt stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins; $freed nets lose their wires"
}

# Antenna repair after routing, as the base variant's routing step does it
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set antenna_rounds 0
  while {$antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {
    incr antenna_rounds
    if {![repair_antennas]} {
      break
    }
    detailed_route {*}$route_args
  }
}

if {![design_is_routed]} {
  error "The ECO left nets unrouted"
}

# The router's markers are counted for the log; sign-off's design rule
# check judges the layout
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_eco_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
puts "ECO routing markers left: $markers"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
