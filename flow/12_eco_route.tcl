# ------------------------------------------------------------------
# 12_eco_route.tcl  Touched nets alone routed again on the ECO's layers
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
source $::env(FLOW_SCRIPTS)/eco.tcl
set ::env(FLOW_DIR) $::env(ECO_FLOW_DIR)
stage_read 12_eco_edit 1

# The guides of the touched nets lie on the layers that the change may use.
# The detailed router keeps the base's full range, since it routes anew every
# net that has wire above its top layer (DRT-9675). It takes the touched nets
# first and keeps them to their guides' layers, and every other net is under
# dont_touch, which the router neither routes nor moves.
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)

# ------------------------------------------------------------------
# Wires of touched nets
# ------------------------------------------------------------------

# A net on the held layers keeps its wires, so that the router adds to them.
set kept {}
if {[file exists $::env(ECO_FLOW_DIR)/eco_nets.keep]} {
  set channel [open $::env(ECO_FLOW_DIR)/eco_nets.keep]
  set kept [split [string trim [read $channel]] "\n"]
  close $channel
}
set changed [eco_changed_nets $::env(ECO_FLOW_DIR)/eco_nets.before]
set channel [open $::env(ECO_FLOW_DIR)/eco_nets.touched w]
set destroyed 0
foreach net $changed {
  puts $channel [$net getName]
  set wire [$net getWire]
  if {[lsearch -exact $kept [$net getName]] >= 0} {
    puts "eco: [$net getName] keeps its wires"
    continue
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
close $channel
puts "eco: [llength $changed] nets touched, wires of $destroyed destroyed"

set touched [dict create]
foreach net $changed {
  dict set touched [$net getName] 1
}
# The other nets' wires are fixed for the route, so the router neither moves
# them nor routes them anew, and are set back to routed after it.
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    $net setWireType FIXED
    lappend held $net
  }
}
puts "eco: [llength $held] nets hold their wires as fixed"

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Guides for the nets without wires; the others keep their routing.
set_global_routing_layer_adjustment $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) $::env(ROUTE_ADJUST)
global_route -congestion_iterations 50 -congestion_report_file $::env(ECO_FLOW_DIR)/12_eco.congestion.rpt

set first {}
foreach net $changed {
  lappend first [$net getName]
}
detailed_route -output_drc $::env(ECO_FLOW_DIR)/12_eco.drc.rpt \
  -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -first_nets $first -no_timing -verbose 1 \
  -droute_time_limit $::env(ECO_ROUTE_SECONDS)

foreach net $held {
  $net setWireType ROUTED
}

if {![design_is_routed]} {
  stage_fail "nets are left unrouted"
}

stage_check_macros
stage_write 12_eco
write_verilog $::env(ECO_FLOW_DIR)/12_eco.v
