# ============================================================================
# vsw_top_shift.sdc   Top level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk cfg_clk}]

set core_period [get_property [get_clocks clk] period]
set cfg_period  [get_property [get_clocks cfg_clk] period]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan_en high, which selects the scan input of every flop and
# opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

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
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set cfg  [at_mean_arrival cfg_clk]

# Core clock domain
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs  [get_ports -filter "direction == input"  [concat rst_n prim_* m_axi_* scan_en $core_scan_in]]
set core_outputs [get_ports -filter "direction == output" [concat prim_* m_axi_* $core_scan_out]]
set_input_delay  {*}$core -max [expr {0.30 * $core_period}] $core_inputs
set_input_delay  {*}$core -min 0                            $core_inputs
set_output_delay {*}$core -max [expr {0.30 * $core_period}] $core_outputs
set_output_delay {*}$core -min 0                            $core_outputs

# Configuration clock domain
set cfg_inputs  [get_ports -filter "direction == input"  {cfg_rst_n s_axil_* scan_in[16]}]
set cfg_outputs [get_ports -filter "direction == output" {s_axil_* irq scan_out[16]}]
set_input_delay  {*}$cfg -max [expr {0.30 * $cfg_period}] $cfg_inputs
set_input_delay  {*}$cfg -min 0                           $cfg_inputs
set_output_delay {*}$cfg -max [expr {0.30 * $cfg_period}] $cfg_outputs
set_output_delay {*}$cfg -min 0                           $cfg_outputs
