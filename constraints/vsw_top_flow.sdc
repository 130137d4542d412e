# ============================================================================
# vsw_top_flow.sdc   Top level constraints for placement and routing
# ============================================================================

# The flow copies this file before reading it, so the functional
# constraints are found from the project's root.
source constraints/vsw_top_func.sdc

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# scan_en is left free, so that repair also sees the shift paths and fixes
# their hold, which sign-off checks in shift mode.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between modes and reaches about 3,650 scan enables,
# so it gets the whole functional cycle for setup and the shift mode's zero
# minimum for hold. Setup repair then leaves its tree alone, and hold repair
# still covers every chain link. The scan inputs and outputs keep their
# functional budgets, under which sign-off times the inputs into the tiles'
# scan_in pins. With a whole cycle here, the third top run left scan_in[7]
# to u_tile3 unrepaired, 133 ps short at the slow corner (top routing run).
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------------

# Sign-off allows the library's 320 ps. Routing every net again moved the
# slew of long nets by up to a quarter in the seventh top run (bc_data[1079]
# from 309.6 to 379.9 ps), so the flow repairs to 250 ps.
set_max_transition 250 [current_design]
