# ------------------------------------------------------------------
# 10_detail_route.tcl  Filler cells and detailed routing
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
stage_read 9_global_route 1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------

# Every row is filled ahead of routing, so the router sees the decaps' pins and
# no cell added later can touch a wire.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
stage_check_supplies

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

detailed_route -output_drc $::env(FLOW_DIR)/10_detail_route.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

if {![design_is_routed]} {
  stage_fail "nets are left unrouted"
}

stage_write 10_detail_route
write_verilog $::env(FLOW_DIR)/10_detail_route.v
