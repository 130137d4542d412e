# ============================================================================
# vsw_tile.limits.toml   Shelduck-VSW tile, specification limits
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 52000            # ceiling: twice the planned 26,000 at 16 bins per tile

# ----------------------------------------------------------------------------
# Power integrity
# ----------------------------------------------------------------------------

# 0.5% of the 3% budget at 1.25 times virus power, measured at 1.0 times
[limits]
ir_drop_pct = 0.4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# 139.32 x 69.66 um: 2:1 at 58% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max    = 9705.1
