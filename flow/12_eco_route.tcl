# ------------------------------------------------------------------
# 12_eco_route.tcl  Changed nets rerouted, filler and final checks
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
source $::env(FLOW_SCRIPTS)/eco.tcl
set ::env(FLOW_DIR) $::env(ECO_FLOW_DIR)
stage_read 12_eco_repair 1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------
# Wires of changed nets
# ------------------------------------------------------------------

# A net whose pins changed or moved since the release loses its wires. The
# repair stage took most of them off already; the rest are the nets that
# repair touched.
set changed [eco_changed_nets $::env(ECO_FLOW_DIR)/eco_nets.before]
set destroyed 0
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of [llength $changed] nets destroyed, $destroyed of them in this stage"

# ------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
stage_check_supplies

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Guides anew for every net without wires; the others keep their routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
global_route -congestion_iterations 50 -congestion_report_file $::env(ECO_FLOW_DIR)/12_eco.congestion.rpt

detailed_route -output_drc $::env(ECO_FLOW_DIR)/12_eco.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

if {![design_is_routed]} {
  stage_fail "nets are left unrouted"
}

# The release's cells go back to PLACED and lose the repair hold.
eco_unlock
stage_check_macros
stage_write 12_eco
write_verilog $::env(ECO_FLOW_DIR)/12_eco.v
