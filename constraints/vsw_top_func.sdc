# ============================================================================
# vsw_top_func.sdc   Top level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# cfg_clk comes from the same source as clk at half its rate, so both start
# at 0 and every cfg_clk rising edge falls on every second clk rising edge.
# The crossings between them are timed as ordinary synchronous paths.
create_clock -name clk     -period 909  -waveform {0 454.5} [get_ports clk]
create_clock -name cfg_clk -period 1818 -waveform {0 909}   [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk cfg_clk}]

set core_period [get_property [get_clocks clk] period]
set cfg_period  [get_property [get_clocks cfg_clk] period]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The buffer and pointer SRAMs have a typical view only, so their own delays
# and their setup and hold checks carry twice the margin. OpenSTA scales a
# setup check by the late factor and a hold check by the early one, so both
# check factors are 1.10 and each check grows from 50 to 55 ps.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late  1.10 -cell_check $typical_only

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports -filter "direction == output" m_axi_*]
set_load 6  [get_ports -filter "direction == output" {s_axil_* irq}]

# ----------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set cfg  [at_mean_arrival cfg_clk]

# Core clock and reset
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0                            [get_ports rst_n]

# Primitive link
set_input_delay  {*}$core -max 410 [get_ports {prim_valid prim_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$core -max 410 [get_ports prim_ready]
set_output_delay {*}$core -min 0   [get_ports prim_ready]

# AXI4 write master
set axi_inputs  [get_ports -filter "direction == input"  m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay  {*}$core -max 455 $axi_inputs
set_input_delay  {*}$core -min 0   $axi_inputs
set_output_delay {*}$core -max 455 $axi_outputs
set_output_delay {*}$core -min 0   $axi_outputs

# AXI4-Lite slave and interrupt
set lite_inputs  [get_ports -filter "direction == input"  s_axil_*]
set lite_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay  {*}$cfg -max [expr {0.50 * $cfg_period}] [get_ports cfg_rst_n]
set_input_delay  {*}$cfg -min 0                           [get_ports cfg_rst_n]
set_input_delay  {*}$cfg -max 730 $lite_inputs
set_input_delay  {*}$cfg -min 0   $lite_inputs
set_output_delay {*}$cfg -max 730 $lite_outputs
set_output_delay {*}$cfg -min 0   $lite_outputs

# Scan
# scan_en is held low in functional operation, and its paths to the scan
# muxes and clock-gate test enables of all eight tiles are timed in shift
# mode. Chains 0 to 15 hold clk flops and chain 16 the cfg_clk flops.
set_case_analysis 0 [get_ports scan_en]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [concat scan_en $core_scan_in]]
set_input_delay  {*}$core -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core -min 0                            $core_scan_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0                            [get_ports $core_scan_out]
set_input_delay  {*}$cfg  -max [expr {0.50 * $cfg_period}]  [get_ports {scan_in[16]}]
set_input_delay  {*}$cfg  -min 0                            [get_ports {scan_in[16]}]
set_output_delay {*}$cfg  -max [expr {0.50 * $cfg_period}]  [get_ports {scan_out[16]}]
set_output_delay {*}$cfg  -min 0                            [get_ports {scan_out[16]}]

# With scan_en held at 0, each scan input reaches only the scan input (SI)
# of the first flop of a chain, whose mux the same scan_en deselects, so no
# setup check from a scan input is a path of functional mode. Shift mode
# times these paths against its own period. Their hold checks stay, since
# the ports are clocked. Proof: the flat timing check (make check-flat)
# finds in functional mode that every endpoint that a scan input reaches is
# the SI pin of a scan flop whose scan enable is the constant 0.
set_false_path -setup -from [get_ports {scan_in[*]}]
