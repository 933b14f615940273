# ------------------------------------------------------------------
# flow.sdc  Merged implementation constraints for all three modes
# ------------------------------------------------------------------

# clk_rf's period in ps is the grade's, from RF_PERIOD, which the flow
# settings and the sign-off configuration set
if {![info exists ::env(RF_PERIOD)]} {
  error "RF_PERIOD is not set"
}
set rf_period      $::env(RF_PERIOD)
set bb_period      2034.51
set scan_period    10000.0
set crossing_bound $rf_period
set tree_built     [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The file is read again after the tree is built, and may be read once more
# in the same session. Clocks are made only once, because redefining a clock
# drops the port delays that refer to it, which OpenSTA does not survive
# where they have a reference pin.
if {![llength [get_clocks -quiet clk_rf]]} {
  create_clock -name clk_rf   -period $rf_period   [get_ports clk_rf]
  create_clock -name clk_bb   -period $bb_period   [get_ports clk_bb]
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
}

# Core clocks at the root OR, one for each source. Two generated clocks on
# one pin stop the tree builder, so they are created once the tree exists;
# before that the sources themselves reach the core through the OR.
if {$tree_built && ![llength [get_clocks -quiet core_rf]]} {
  create_generated_clock -name core_rf -combinational \
    -source [get_ports clk_rf] -master_clock clk_rf \
    [get_pins u_clock.u_root.u_or/Y]
  create_generated_clock -name core_bb -combinational -add \
    -source [get_ports clk_bb] -master_clock clk_bb \
    [get_pins u_clock.u_root.u_or/Y]
}
if {$tree_built} {
  set_propagated_clock [all_clocks]

  # The two core clocks never exist on the tree at the same time
  set_clock_groups -name core_sources -physically_exclusive \
    -group [get_clocks core_rf] -group [get_clocks core_bb]
}

set rf_clocks [get_clocks -quiet {clk_rf core_rf}]
set bb_clocks [get_clocks -quiet {clk_bb core_bb}]

# The switch opens one source gate at a time, so the two sources share the
# core registers but never launch and capture between them there
set_clock_groups -name source_select -logically_exclusive \
  -group $rf_clocks -group $bb_clocks

# The test muxes pass either scan_clk or the sources, never both
set_clock_groups -name test_select -logically_exclusive \
  -group [get_clocks scan_clk] -group [concat $rf_clocks $bb_clocks]

# The test muxes and the root OR join clocks whose selects change only while the
# clocks are held, so no clock gating check is inferred on them. Left in, the
# check on test_mode misses hold by half the scan period.
set_disable_inferred_clock_gating [get_cells {u_clock.u_mux_rf.u_mux u_clock.u_mux_bb.u_mux u_clock.u_root.u_or}]

set_clock_uncertainty -setup 28  $rf_clocks
set_clock_uncertainty -setup 60  $bb_clocks
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [all_clocks]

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
# Port delays
# ------------------------------------------------------------------

# Streams are timed against each functional clock in turn, and against
# scan_clk for the shift hold repair. The first delay of a port replaces
# whatever an earlier reading set, the later ones add to it. The far ports
# (observation and status) get half the period, since the feedback receiver
# sits farther away.
source /opt/signoff/sdc.tcl

set near_inputs   [get_ports {s_tx_tdata[*] s_tx_tvalid m_dac_tready scan_in[*]}]
set near_outputs  [get_ports {s_tx_tready m_dac_tdata[*] m_dac_tvalid scan_out[*]}]
set far_inputs    [get_ports {s_obs_tdata[*] s_obs_tuser s_obs_tlast s_obs_tvalid m_sts_tready}]
set far_outputs   [get_ports {s_obs_tready m_sts_tdata[*] m_sts_tlast m_sts_tvalid}]
set test_inputs   [get_ports {test_mode scan_en}]

if {$tree_built} {
  set port_clocks [list core_rf $rf_period core_bb $bb_period]
} else {
  set port_clocks [list clk_rf $rf_period clk_bb $bb_period]
}

set add {}
foreach {clock period} $port_clocks {
  set at [at_mean_arrival $clock]
  set_input_delay  {*}$at {*}$add -max [expr {ceil(0.40 * $period)}] $near_inputs
  set_input_delay  {*}$at -add_delay -min 0                           $near_inputs
  set_output_delay {*}$at {*}$add -max [expr {ceil(0.45 * $period)}] $near_outputs
  set_output_delay {*}$at -add_delay -min 0                           $near_outputs
  set_input_delay  {*}$at {*}$add -max [expr {ceil(0.50 * $period)}] $far_inputs
  set_input_delay  {*}$at -add_delay -min 0                           $far_inputs
  set_output_delay {*}$at {*}$add -max [expr {ceil(0.50 * $period)}] $far_outputs
  set_output_delay {*}$at -add_delay -min 0                           $far_outputs
  set add -add_delay
}

set tester [at_mean_arrival scan_clk]
set stream_inputs  [concat $near_inputs $far_inputs]
set stream_outputs [concat $near_outputs $far_outputs]
set_input_delay  {*}$tester -add_delay -max [expr {ceil(0.40 * $scan_period)}] $stream_inputs
set_input_delay  {*}$tester -add_delay -min 0                                   $stream_inputs
set_output_delay {*}$tester -add_delay -max [expr {ceil(0.45 * $scan_period)}] $stream_outputs
set_output_delay {*}$tester -add_delay -min 0                                   $stream_outputs

# Test controls change only between shift and capture, at tester speed.
# test_mode selects the clock ahead of every register, so its delay has no
# reference pin: one there would make the timer wait on its own result.
set_input_delay -clock scan_clk -max [expr {ceil(0.40 * $scan_period)}] $test_inputs
set_input_delay -clock scan_clk -min 0                                   $test_inputs

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------

# A zero delay on each clock gives the two asynchronous inputs a start for
# their bounds in every clock group
set_input_delay 0 -clock clk_rf               [get_ports {rst_n clk_sel}]
set_input_delay 0 -clock clk_bb   -add_delay [get_ports {rst_n clk_sel}]
set_input_delay 0 -clock scan_clk -add_delay [get_ports {rst_n clk_sel}]

# rst_n asserts asynchronously and is released through a synchronizer in
# each domain; the bound keeps its arrival at every clear pin within a cycle.
# Its paths to the gated handshake outputs keep the port delays of each
# clock, since a bound there would meet the tester's output delay. No hold
# check applies to it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [all_registers]
set_false_path -hold -from [get_ports rst_n]

# clk_sel is asynchronous to both sources and is taken by one synchronizer
# each in the rf, bb and core domains
set select_first [get_cells {u_clock.u_gate_rf.u_select_sync.meta* u_clock.u_gate_bb.u_select_sync.meta* u_clock.u_select_core_sync.meta*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports clk_sel] -to $select_first
set_false_path -hold -from [get_ports clk_sel] -to $select_first

# ------------------------------------------------------------------
# Crossings between clk_rf, clk_bb and the core
# ------------------------------------------------------------------

# Hold stays checked on these crossings here, unlike in the functional modes,
# because in shift all of them run from scan_clk and sign-off times their hold.

# The rf gate enable crosses to the bb domain and to the core through
# two-flop synchronizers
set rf_enable_first [get_cells {u_clock.u_gate_bb.u_other_sync.meta* u_clock.u_rf_open_sync.meta*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_clock.u_gate_rf.enable*] -to $rf_enable_first

# The bb gate enable crosses to the rf domain and to the core through
# two-flop synchronizers
set bb_enable_first [get_cells {u_clock.u_gate_rf.u_other_sync.meta* u_clock.u_bb_open_sync.meta*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_clock.u_gate_bb.enable*] -to $bb_enable_first

# The core acknowledge of a switch crosses to both source domains through
# two-flop synchronizers
set ack_first [get_cells {u_clock.u_gate_rf.u_ack_sync.meta* u_clock.u_gate_bb.u_ack_sync.meta*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_clock.core_ack*] -to $ack_first
