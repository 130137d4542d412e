# ============================================================================
# vsw_tile.toml   Sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/vsw_tile.limits.toml"
design  = "designs/vsw_tile.json"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The tile's own bench drives the tile's ports and checks the rotating order of
# its bank requests, which the top's ports leave free. One run has an even tile
# index and one an odd, because the streams' first positions differ by four.
[[extra_bench]]
top      = "vsw_tile_tb"
files    = ["tb/vsw_rotation_check.sv", "tb/vsw_tile_tb.sv"]
plusargs = ["+tile=0 +seed=1", "+tile=7 +seed=8"]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/vsw_tile/results/asap7/vsw_tile/base/1_2_yosys.v"
odb   = "build/vsw_tile/results/asap7/vsw_tile/base/6_final.odb"
gds   = "build/vsw_tile/results/asap7/vsw_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vsw_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsw_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, set from the top's pipeline
# ----------------------------------------------------------------------------

# broadcast, configuration, position and line-read inputs come from top flops
# across the spine and end at the tile's input registers
[[timing.port]]
name      = ["bc_*", "cfg_bin_size*", "tile_index*", "rst_n", "wo_read_*"]
modes     = ["func"]
input_pct = [0, 60]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# the grant selects the outgoing word before any tile flop
[[timing.port]]
name      = ["wo_grant*"]
modes     = ["func"]
input_pct = [0, 40]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# words, requests and status leave tile flops for the top's merge registers
[[timing.port]]
name       = ["wo_*"]
modes      = ["func"]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement; the RTL declares the ports only"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=virus"
