# ============================================================================
# vsw_top.limits.toml   Shelduck-VSW top level, specification limits
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 28000            # ceiling: twice the planned 14,000 of the top's own logic

# ----------------------------------------------------------------------------
# Power integrity
# ----------------------------------------------------------------------------

# 2.5% of the 3% budget at 1.25 times virus power, measured at 1.0 times
[limits]
ir_drop_pct = 2.0

# SRAMs have no power model
[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeram7_128x64    = 1.5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

# setup unit sits next to the block
[[timing.port]]
name      = ["prim_*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# fabric port is across the GPU
[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["s_axil_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 0.730]
output_ns = [0.0, 0.730]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 6.0

# resets, clocks and scan ports
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Port budgets, scan shift
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# sustained workload: a primitive accepted in every cycle of the steady window
[[goal]]
figure = "bench_prims_per_cycle"
min    = 1.0

# sustained workload density: under one coded bit per bin per primitive
[[goal]]
figure = "bench_coded_bits_per_bin"
min    = 0.75
max    = 0.999

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# 632.448 x 200.070 um: two rows of four tiles about the spine
[[goal]]
figure = "die_area_um2"
max    = 126534.0
