# ============================================================================
# eco_vt.tcl   Threshold swaps on the routed, repaired block
# ============================================================================

# Runs in a flow variant of its own on the final database of the repair
# stage (eco.tcl) with its extracted parasitics. Logic cells on paths short
# of the setup margin are swapped from LVT to SLVT, where the fast-corner
# hold slack through the cell keeps a guard, and SLVT cells on paths short
# of the hold margin back to LVT, where setup keeps its margin and the
# guard. ASAP7's flavours of a cell share
# one layout but the implant, so no wire changes and the extracted
# parasitics stay those of the routed block: what this stage reads is what
# sign-off reads, where each repair that routes again drifted by 10 to 20 ps
# (top closure runs). The variant's 6_1_fill.odb goes on to the stock final
# report and GDS steps.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
set_dont_use $::env(DONT_USE_CELLS)
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

set margin      $::env(ECO_VT_SETUP_MARGIN)
set hold_guard  $::env(ECO_VT_HOLD_GUARD)
set passes      $::env(ECO_VT_PASSES)

source [file join [file dirname [info script]] timing_update.tcl]

proc report_corners { label } {
  full_timing_update
  foreach corner [sta::scenes] {
    puts [format "%-8s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
report_corners before

# Registers, latches and clock gates keep their flavour, as does every cell
# that drives a clock net: a swap there moves the tree
proc swappable { inst flavour } {
  set master [[$inst getMaster] getName]
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![string match *_ASAP7_75t_$flavour $master] ||
      [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Worst slack of a kind at a cell's outputs, large where none is constrained
proc output_slack { inst property } {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $property]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# One pass over the paths of a kind short of a margin: every cell of the
# from flavour on them is swapped to the other flavour, where the slack of
# the other kind through the cell keeps the guard. Returns the number of
# swaps.
proc swap_pass { kind margin guard from to } {
  set block [ord::get_db_block]
  set other [expr {$kind eq "max" ? "slack_min" : "slack_max"}]
  # The pins of every path are read before any other query, since a query
  # can leave the path objects of the search stale
  set paths {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max [expr {$margin - 1e-3}]] {
    lappend paths [list [sta::format_time [$path_end slack] 1] [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
  }
  set swaps 0
  set kept  0
  foreach entry $paths {
    foreach pin [lindex $entry 1] {
      set slash [string last / $pin]
      if {$slash < 0} {
        continue
      }
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || ![swappable $inst $from]} {
        continue
      }
      if {[output_slack $inst $other] < $guard} {
        incr kept
        continue
      }
      set target [regsub "_$from\$" [[$inst getMaster] getName] _$to]
      set cells  [get_lib_cells -quiet */$target]
      if {[[ord::get_db] findMaster $target] eq "NULL" || ![llength $cells]} {
        continue
      }
      replace_cell [get_cells [$inst getName]] [lindex $cells 0]
      incr swaps
    }
  }
  # The paths come ordered by group, so the worst is the least of them
  set worst [expr {[llength $paths] ? [tcl::mathfunc::min {*}[lmap entry $paths {lindex $entry 0}]] : "-"}]
  puts [format "%s pass: %d endpoints under %.1f ps (worst %s ps), %d cells %s to %s, %d kept for the other check" \
          [expr {$kind eq "max" ? "Setup" : "Hold"}] [llength $paths] $margin $worst $swaps $from $to $kept]
  full_timing_update
  return $swaps
}

# Setup first, LVT to SLVT where hold keeps its guard; then hold, SLVT to
# LVT where setup keeps its margin and the guard
set swapped 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  set swaps [swap_pass max $margin $hold_guard L SL]
  incr swapped $swaps
  if {!$swaps} {
    break
  }
}
set slowed 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  set swaps [swap_pass min $::env(ECO_VT_HOLD_MARGIN) [expr {$margin + $hold_guard}] SL L]
  incr slowed $swaps
  if {!$swaps} {
    break
  }
}
puts "Cells swapped to SLVT: $swapped, to LVT: $slowed"
report_corners after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
