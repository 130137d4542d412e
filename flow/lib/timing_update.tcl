# ============================================================================
# timing_update.tcl   Full timing update after netlist edits
# ============================================================================

# After clock nets change or cells are swapped, the timer's incremental
# update leaves required times stale: a dummy load of the top's tree read
# over 1 ns of negative setup slack that no path report showed, and after
# threshold swaps worst_slack read -770.8 ps where no path report showed a
# miss (top closure runs). Slacks are therefore read after a full update.
proc full_timing_update {} {
  sta::delays_invalid
  sta::find_timing_cmd 1
}
