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
# Register file pins
# ------------------------------------------------------------------

# The register file's M4 pins stand 0.144 um apart between its own supply
# stripes, and a via from M5 onto a pin overhangs it into their spacing. An M5
# blockage over the pin column makes the router enter each pin on M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_column [expr {round($::env(REGFILE_PIN_COLUMN) * $dbu)}]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set x0 [expr {[$box xMax] - $pin_column}]
  } else {
    set x0 [$box xMin]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] [expr {$x0 + $pin_column}] [$box yMax]
  puts "register file [$inst getName]: M5 blocked over its pins from x [expr {$x0 / double($dbu)}] um"
}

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

# A repair that starts over a tenth of the period from its aim takes fewer
# steps, and on the layout of commit f385117 it left multiplier paths of u_lms
# 37 ps short with LVT cells on them. A second round starts where the first
# ended and closes them (runs record 34).
stage_repair

# Repair leans on SLVT cells. Those on paths with slack to spare go back to
# LVT, which keeps SLVT within a quarter of the cells, the leakage budget.
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_MARGIN)
stage_adopt_cells
detailed_placement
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
