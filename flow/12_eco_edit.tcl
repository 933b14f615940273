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

# Changed end points let go of their old cones.
set end_pins {}
foreach entry $eco_end_points {
  lassign $entry target source
  lassign $target kind name pin
  if {$kind eq "port"} {
    set sink [eco_port_sink $name]
  } elseif {[$block findInst $name] eq "NULL"} {
    # A new register gets its pins once it is built.
    lappend end_pins [list $name $pin $source]
    continue
  } else {
    set sink [eco_iterm $name $pin]
  }
  lappend end_pins [list $sink "" $source]
  if {[$sink getNet] ne "NULL"} {
    $sink disconnect
  }
}
puts "eco: [llength $eco_end_points] end points disconnected or new"

set removed 0
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no register $name to remove"
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "eco: $removed registers removed"

foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no cell $master_name"
  }
  if {[odb::dbInst_create $block $master $name] eq "NULL"} {
    eco_fail "instance $name exists already"
  }
}
puts "eco: [llength $eco_registers] registers and [llength $eco_cells] cells created"

foreach entry $eco_connections {
  lassign $entry name pin source
  eco_connect [eco_iterm $name $pin] [eco_net $source]
}
foreach entry $end_pins {
  lassign $entry sink pin source
  if {$pin ne ""} {
    set sink [eco_iterm $sink $pin]
  }
  eco_connect $sink [eco_net $source]
}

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
