# ------------------------------------------------------------------
# 12_eco_edit.tcl  Patch of the routed release and new cells placed
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
source $::env(FLOW_SCRIPTS)/eco.tcl
stage_read 10_detail_route 1
source $::env(ECO_FLOW_DIR)/eco_patch.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Release state
# ------------------------------------------------------------------

eco_write_signatures $::env(ECO_FLOW_DIR)/eco_nets.before
eco_lock
remove_fillers

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

eco_apply_patch
eco_sweep
eco_remove_empty_nets
global_connect

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# New cells start at the centroid of their neighbours and are spread by an
# incremental global placement, in which every cell of the release is fixed.
# The timing-driven placer crashes on this database, so it is run plain.
set new_insts [eco_new_insts]
eco_place_centroids $new_insts 12
eco_join_units $new_insts
global_placement -incremental -density $::env(ECO_PLACE_DENSITY)
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set start([$inst getName]) [list $x $y]
}

eco_hang_clocks $eco_clocks $::env(ECO_FLOW_DIR)/12_eco_edit.clock.rpt

detailed_placement
check_placement -verbose

# Displacement of the new cells by legalization
set total 0.0
set worst 0.0
foreach inst $new_insts {
  lassign $start([$inst getName]) x0 y0
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
}
puts [format "eco: %d new cells legalized, displacement mean %.2f um, largest %.2f um" \
  [llength $new_insts] [expr {$total / max(1, [llength $new_insts])}] $worst]
eco_report_regions $::env(ECO_FLOW_DIR)/12_eco_edit.regions.rpt

stage_check_supplies 0
stage_check_macros

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
set ::env(FLOW_DIR) $::env(ECO_FLOW_DIR)
stage_report_timing 12_eco_edit
stage_write 12_eco_edit
