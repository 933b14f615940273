# ------------------------------------------------------------------
# 9_global_route.tcl  Global routing on M2 to M7
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
stage_read 8_cts_repair 1

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# M2 carries the cells' pin access and the rails' vias, so it is given the
# largest reduction.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)

global_route -congestion_iterations 50 \
  -congestion_report_file $::env(FLOW_DIR)/9_global_route.congestion.rpt -verbose

# ------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------

estimate_parasitics -global_routing
stage_report_timing 9_global_route.before
global_route -start_incremental
stage_repair
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/9_global_route.congestion.rpt
check_placement -verbose
stage_check_supplies

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
stage_report_timing 9_global_route
report_design_area

stage_write 9_global_route
write_guides $::env(FLOW_DIR)/9_global_route.guide
