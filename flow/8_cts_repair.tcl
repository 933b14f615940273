# ------------------------------------------------------------------
# 8_cts_repair.tcl  Setup and hold repair on the clock tree
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
stage_read 7_cts 1

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The merged constraints hold every mode, so one repair serves func_a, func_b and
# shift at both corners, and no mode gets a change of its own.
estimate_parasitics -placement
stage_repair
improve_placement
check_placement -verbose
stage_check_supplies

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

stage_check_macros
stage_check_constraints 8_cts_repair
estimate_parasitics -placement
stage_report_timing 8_cts_repair
report_design_area

stage_write 8_cts_repair
