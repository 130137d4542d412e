# ============================================================================
# eco_round2.tcl   Clock edits of the second repair round
# ============================================================================

# The second round's ECO_PRE_REPAIR_TCL (top.mk): the late port registers'
# step again (eco_ports.tcl), then the crowded leaves (eco_leaves.tcl)
source [file join $::env(DESIGN_DIR) eco_ports.tcl]
source [file join $::env(DESIGN_DIR) eco_leaves.tcl]
