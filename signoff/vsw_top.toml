# ============================================================================
# vsw_top.toml   Sign-off configuration of the top level
# ============================================================================

include = ["signoff/vsw_top.limits.toml", "signoff/vsw_top_bumps.toml"]
design  = "designs/vsw_top.json"

# cfg_clk is clk divided by two at their common source, so the two keep a
# fixed phase and the constraints time their crossings as synchronous paths
related_clocks = [["cfg_clk", "clk"]]

# The tile's views come from the routed tile; CI, which stops at placement,
# reads those of the placed tile (-D tile_views=placed). The top's layout
# comes from the repair on the routed top (flow variant eco), or from the
# stock flow's base variant before it (-D top_variant=base).
[vars]
tile_views  = "routed"
top_variant = "eco"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The write master's own bench measures its rate with the line source never
# empty, at AW-to-B round trips of 126 and 160 cycles, and checks order and
# responses in one run with random round trips, ready stalls, error responses
# and a core reset. Its run at 128 cycles fails on the current write master,
# which keeps full rate only up to 126 cycles, so it is made by
# make check-axi-round-trip and not here, where a failing run would stop the
# mutant and coverage checks (axi_round_trip in the pending list).
[[extra_bench]]
top      = "vsw_axi_wr_tb"
files    = ["tb/vsw_axi_wr_tb.sv"]
plusargs = ["+trip=126 +seed=1", "+trip=160 +seed=3",
            "+trip=1 +trip_max=200 +stalls +errors +reset +seed=4"]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/vsw_top/results/asap7/vsw_top/base/1_2_yosys.v"
odb   = "build/vsw_top/results/asap7/vsw_top/$top_variant/6_final.odb"
gds   = "build/vsw_top/results/asap7/vsw_top/$top_variant/6_final.gds"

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

[[macro]]
name   = "vsw_tile"
lef    = "build/vsw_tile/views_$tile_views/vsw_tile.lef"
gds    = "build/vsw_tile/results/asap7/vsw_tile/base/6_final.gds"
lib    = { slow = "build/vsw_tile/views_$tile_views/vsw_tile_slow.lib", typical = "build/vsw_tile/views_$tile_views/vsw_tile_typical.lib", fast = "build/vsw_tile/views_$tile_views/vsw_tile_fast.lib" }
report = "build/signoff/vsw_tile/report.json"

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

[[allow]]
what   = "constant_output"
names  = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "every burst writes one whole 32-byte line, so write addresses are line aligned"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register slave answers OKAY or SLVERR only"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits wide and accessed whole, so the byte offset is ignored"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement; the RTL declares the ports only"

# The functional SDC declares the scan inputs' setup paths false, which makes
# them asynchronous inputs here. With scan_en held at 0 they reach only the
# deselected SI pins of the chains' first flops, which the flat timing check
# proves on the routed netlists (make check-flat); their hold checks stay.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
reason = "scan input, read only by a scan flop's SI pin that scan_en = 0 deselects in functional mode"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=virus"
