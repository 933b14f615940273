# ------------------------------------------------------------------
# func_b.sdc  Mode B constraints, core clock from clk_bb
# ------------------------------------------------------------------

# clk_rf's period in ps is the grade's, from RF_PERIOD, which the flow
# settings and the sign-off configuration set
if {![info exists ::env(RF_PERIOD)]} {
  error "RF_PERIOD is not set"
}
set rf_period      $::env(RF_PERIOD)
set bb_period      2034.51
set crossing_bound $rf_period
set reset_bound    $bb_period

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk_rf -period $rf_period [get_ports clk_rf]
create_clock -name clk_bb -period $bb_period [get_ports clk_bb]

# The rf gate stays closed in mode B, so clk_rf ends at its output and the
# core is clocked from the bb branch alone
set_sense -type clock -stop_propagation -clocks [get_clocks clk_rf] \
  [get_pins u_clock.u_gate_rf.u_gate.u_icg/GCLK]

# The stopped branch still reaches the root OR as a signal, where the timer
# would take it for the enable of a clock gate. The switch never lets both
# sources run, so the OR is no gate and no gating check is inferred on it.
set_disable_inferred_clock_gating [get_cells u_clock.u_root.u_or]

# Core clock at the root OR; a combinational clock keeps the gate's
# enable register out of its latency
create_generated_clock -name core_bb -combinational \
  -source [get_ports clk_bb] -master_clock clk_bb \
  [get_pins u_clock.u_root.u_or/Y]

set_clock_uncertainty -setup 60 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional operation: test muxes pass the sources, scan chains hold off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have one Liberty view only, so they take twice the margin
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set clock_ports [get_ports {clk_rf clk_bb scan_clk}]
set data_inputs [delete_from_list [all_inputs] $clock_ports]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

# ------------------------------------------------------------------
# Port delays on core_bb
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_bb]

# Transmit input
set_input_delay  {*}$core -max [expr {ceil(0.40 * $bb_period)}] [get_ports {s_tx_tdata[*] s_tx_tvalid}]
set_input_delay  {*}$core -min 0                                 [get_ports {s_tx_tdata[*] s_tx_tvalid}]
set_output_delay {*}$core -max [expr {ceil(0.45 * $bb_period)}] [get_ports s_tx_tready]
set_output_delay {*}$core -min 0                                 [get_ports s_tx_tready]

# Converter output
set_input_delay  {*}$core -max [expr {ceil(0.40 * $bb_period)}] [get_ports m_dac_tready]
set_input_delay  {*}$core -min 0                                 [get_ports m_dac_tready]
set_output_delay {*}$core -max [expr {ceil(0.45 * $bb_period)}] [get_ports {m_dac_tdata[*] m_dac_tvalid}]
set_output_delay {*}$core -min 0                                 [get_ports {m_dac_tdata[*] m_dac_tvalid}]

# Observation and configuration
set_input_delay  {*}$core -max [expr {ceil(0.50 * $bb_period)}] [get_ports {s_obs_tdata[*] s_obs_tuser s_obs_tlast s_obs_tvalid}]
set_input_delay  {*}$core -min 0                                 [get_ports {s_obs_tdata[*] s_obs_tuser s_obs_tlast s_obs_tvalid}]
set_output_delay {*}$core -max [expr {ceil(0.50 * $bb_period)}] [get_ports s_obs_tready]
set_output_delay {*}$core -min 0                                 [get_ports s_obs_tready]

# Status and readback
set_input_delay  {*}$core -max [expr {ceil(0.50 * $bb_period)}] [get_ports m_sts_tready]
set_input_delay  {*}$core -min 0                                 [get_ports m_sts_tready]
set_output_delay {*}$core -max [expr {ceil(0.50 * $bb_period)}] [get_ports {m_sts_tdata[*] m_sts_tlast m_sts_tvalid}]
set_output_delay {*}$core -min 0                                 [get_ports {m_sts_tdata[*] m_sts_tlast m_sts_tvalid}]

# Scan chain ends, which hold functional flops outside shift
set_input_delay  {*}$core -max [expr {ceil(0.40 * $bb_period)}] [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0                                 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {ceil(0.45 * $bb_period)}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0                                 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------

# A zero delay gives the two asynchronous inputs a start for their bounds
set_input_delay 0 -clock clk_bb [get_ports {rst_n clk_sel}]

# rst_n asserts asynchronously and is released through a synchronizer in
# each domain. The bound of one core cycle also covers the gated handshake
# outputs, which the merged test bypass leaves on a path from rst_n.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk_sel is asynchronous to both sources and is taken by one synchronizer
# each in the rf, bb and core domains
set select_first [get_cells {u_clock.u_gate_rf.u_select_sync.meta* u_clock.u_gate_bb.u_select_sync.meta* u_clock.u_select_core_sync.meta*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports clk_sel] -to $select_first
set_false_path -hold -from [get_ports clk_sel] -to $select_first

# ------------------------------------------------------------------
# Crossings between clk_rf, clk_bb and the core
# ------------------------------------------------------------------

# The rf gate enable crosses to the bb domain and to the core through
# two-flop synchronizers
set rf_enable_first [get_cells {u_clock.u_gate_bb.u_other_sync.meta* u_clock.u_rf_open_sync.meta*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_clock.u_gate_rf.enable*] -to $rf_enable_first
set_false_path -hold -from [get_cells u_clock.u_gate_rf.enable*] -to $rf_enable_first

# The bb gate enable crosses to the rf domain and to the core through
# two-flop synchronizers
set bb_enable_first [get_cells {u_clock.u_gate_rf.u_other_sync.meta* u_clock.u_bb_open_sync.meta*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_clock.u_gate_bb.enable*] -to $bb_enable_first
set_false_path -hold -from [get_cells u_clock.u_gate_bb.enable*] -to $bb_enable_first

# The core acknowledge of a switch crosses to both source domains through
# two-flop synchronizers
set ack_first [get_cells {u_clock.u_gate_rf.u_ack_sync.meta* u_clock.u_gate_bb.u_ack_sync.meta*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_clock.core_ack*] -to $ack_first
set_false_path -hold -from [get_cells u_clock.core_ack*] -to $ack_first
