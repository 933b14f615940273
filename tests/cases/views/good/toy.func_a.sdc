# ------------------------------------------------------------------
# toy.func_a.sdc  Mode A constraints of a small block
# ------------------------------------------------------------------

current_design toy
create_clock -name clk_rf -period 941.1800 [get_ports {clk_rf}]
set_clock_uncertainty -setup 28.0000 clk_rf
set_clock_uncertainty -hold 8.0000 clk_rf
set_propagated_clock [get_clocks {clk_rf}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 941.1800
set_false_path -hold\
    -from [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk_rf}] -min -add_delay [get_ports {din[0]}]
set_input_delay 377.0000 -clock [get_clocks {clk_rf}] -max -add_delay [get_ports {din[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rf}] -min -add_delay [get_ports {din[1]}]
set_input_delay 377.0000 -clock [get_clocks {clk_rf}] -max -add_delay [get_ports {din[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_rf}] -add_delay [get_ports {rst_n}]
set_output_delay 0.0000 -clock [get_clocks {clk_rf}] -min -add_delay [get_ports {dout}]
set_output_delay 424.0000 -clock [get_clocks {clk_rf}] -max -add_delay [get_ports {dout}]
set_load -pin_load 4.0000 [get_ports {dout}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {din[0]}]
