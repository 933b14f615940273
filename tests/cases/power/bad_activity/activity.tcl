# ------------------------------------------------------------------
# activity.tcl  Toggle density and duty of the small case's pins
# ------------------------------------------------------------------
set "::so::activity(clk_rf)" {2.125e+09 0.5}
set "::so::activity(u_unit.u_gate.u_icg.CLK)" {2.125e+09 0.5}
set "::so::activity(u_unit.u_gate.u_icg.GCLK)" {5.3125e+08 0.125}
set "::so::activity(u_unit.u_gate.u_icg.ENA)" {1e+06 0.25}
set "::so::activity(u_unit.held\[0\]\$_DFF_P_.CLK)" {5.3125e+08 0.125}
set "::so::activity(u_unit.held\[0\]\$_DFF_P_.D)" {1e+08 0.5}
set "::so::activity(u_unit.free\$_DFF_P_.CLK)" {2.125e+09 0.5}
set "::so::activity(u_unit.free\$_DFF_P_.D)" {1e+06 0.5}
set "::so::activity(u_mem.u_macro.ce_in)" {1e+06}
