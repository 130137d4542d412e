# ============================================================================
# vsw_top.toml   Sign-off configuration of the top level
# ============================================================================

include = "signoff/vsw_top.limits.toml"
design  = "designs/vsw_top.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vsw_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsw_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# views of the placed tile until the routed tile exists
[[macro]]
name = "vsw_tile"
lef  = "build/vsw_tile/abstract/vsw_tile.lef"
lib  = { slow = "build/vsw_tile/abstract/vsw_tile_slow.lib", typical = "build/vsw_tile/abstract/vsw_tile_typical.lib", fast = "build/vsw_tile/abstract/vsw_tile_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_awid", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awcache", "m_axi_awprot"]
reason = "fixed AXI4 burst form: one ID, 2-beat INCR bursts of 16-byte beats, normal non-cacheable bufferable"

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
