# ------------------------------------------------------------------
# shift.sdc  Scan shift constraints, every register on scan_clk
# ------------------------------------------------------------------

set scan_period    10000.0
set crossing_bound $scan_period

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift: test muxes select scan_clk, both source gates are held open by
# their test enable, and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Port delays on scan_clk
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

set stream_inputs  [get_ports {s_tx_tdata[*] s_tx_tvalid m_dac_tready s_obs_tdata[*] s_obs_tuser s_obs_tlast s_obs_tvalid m_sts_tready}]
set stream_outputs [get_ports {s_tx_tready m_dac_tdata[*] m_dac_tvalid s_obs_tready m_sts_tdata[*] m_sts_tlast m_sts_tvalid}]

# Scan chains
set_input_delay  {*}$tester -max [expr {ceil(0.40 * $scan_period)}] [get_ports {scan_in[*]}]
set_input_delay  {*}$tester -min 0                                   [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max [expr {ceil(0.45 * $scan_period)}] [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0                                   [get_ports {scan_out[*]}]

# Streams, held by the tester while it shifts
set_input_delay  {*}$tester -max [expr {ceil(0.40 * $scan_period)}] $stream_inputs
set_input_delay  {*}$tester -min 0                                   $stream_inputs
set_output_delay {*}$tester -max [expr {ceil(0.45 * $scan_period)}] $stream_outputs
set_output_delay {*}$tester -min 0                                   $stream_outputs

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------

# A zero delay gives the two asynchronous inputs a start for their bounds
set_input_delay 0 -clock scan_clk [get_ports {rst_n clk_sel}]

# rst_n reaches the clear pins directly in test mode, past the reset
# synchronizers; the bound keeps it within a scan cycle
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk_sel stays asynchronous in test; its synchronizers now run on scan_clk
set select_first [get_cells {u_clock.u_gate_rf.u_select_sync.meta* u_clock.u_gate_bb.u_select_sync.meta* u_clock.u_select_core_sync.meta*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports clk_sel] -to $select_first
set_false_path -hold -from [get_ports clk_sel] -to $select_first
