# ------------------------------------------------------------------
# 12_eco_repair.tcl  Scan chains, global route and repair of the ECO
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
source $::env(FLOW_SCRIPTS)/eco.tcl
set ::env(FLOW_DIR) $::env(ECO_FLOW_DIR)
stage_read 12_eco_edit 1
source $::env(ECO_FLOW_DIR)/scan_chains.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# Hold repair put buffers into the shift paths of the release, so a link
# stands when its source is reached back through buffers alone.
proc shift_sources {net} {
  set nets {}
  while {$net ne "NULL" && [llength $nets] < 64} {
    lappend nets $net
    set driver [eco_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

proc linked {pin net} {
  set current [$pin getNet]
  if {$current eq "NULL"} {
    return 0
  }
  return [expr {$net in [shift_sources $current]}]
}

set rewired 0
foreach chain $scan_chains {
  lassign $chain scan_in scan_out flops
  set shift_net [eco_port_source $scan_in]
  foreach flop $flops {
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} {
      eco_fail "no scan flop $flop"
    }
    set shift_in [$inst findITerm SI]
    if {![linked $shift_in $shift_net]} {
      eco_connect $shift_in $shift_net
      incr rewired
    }
    set shift_net [eco_output_net [$inst findITerm QN] "${flop}_shift"]
  }
  set sink [eco_port_sink $scan_out]
  if {![linked $sink $shift_net]} {
    if {[string match *dbBTerm* $sink]} {
      $sink disconnect
      $sink connect $shift_net
    } else {
      eco_connect $sink $shift_net
    }
    incr rewired
  }
}
puts "eco: $rewired scan connections made anew"
eco_sweep

# ------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------

proc enable_load {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Leaf buffers of the enable tree drive scan flops; the upper ones drive buffers.
set leaves {}
set uppers {}
foreach inst [$block getInsts] {
  if {![string match *scan_enable_buffer_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set sinks [$net getITerms]
  set leaf 0
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      set leaf 1
    }
  }
  if {$leaf} {
    lappend leaves [list $net $x $y]
  } else {
    lappend uppers [list $net $x $y]
  }
}

proc nearest_with_room {candidates x y fanout reach} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance > $reach || [enable_load $net] >= $fanout} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}

# A new flop takes the enable from the nearest leaf buffer with room within
# a scan stripe or two; the rest get buffers of their own, fanout at a time.
set reach [expr {round(2 * 10.8 * $dbu)}]
set pending {}
set joined 0
foreach flop $scan_new_flops {
  set inst [$block findInst $flop]
  lassign [$inst getLocation] x y
  set net [nearest_with_room $leaves $x $y $scan_enable_fanout $reach]
  if {$net eq ""} {
    lappend pending [list $inst $x $y]
  } else {
    eco_connect [$inst findITerm SE] $net
    incr joined
  }
}
set pending [lsort -integer -index 1 [lsort -integer -index 2 $pending]]
set stripe [expr {round(10.8 * $dbu)}]
set ordered {}
foreach entry $pending {
  lappend ordered [list {*}$entry [expr {[lindex $entry 2] / $stripe}]]
}
set ordered [lsort -integer -index 3 [lsort -integer -index 1 $ordered]]
set root_net [eco_port_source scan_en]
set created 0
for {set start 0} {$start < [llength $ordered]} {incr start $scan_enable_fanout} {
  set group [lrange $ordered $start [expr {$start + $scan_enable_fanout - 1}]]
  set sx 0
  set sy 0
  foreach entry $group {
    incr sx [lindex $entry 1]
    incr sy [lindex $entry 2]
  }
  set x [expr {$sx / [llength $group]}]
  set y [expr {$sy / [llength $group]}]
  set name "eco_scan_enable_buffer_$created"
  set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $net
  foreach entry $group {
    eco_connect [[lindex $entry 0] findITerm SE] $net
  }
  set upper [nearest_with_room $uppers $x $y $scan_enable_fanout [expr {1 << 40}]]
  if {$upper eq ""} {
    set upper $root_net
  }
  [$buffer findITerm A] connect $upper
  incr created
}
puts "eco: $joined new flops on enable buffers of the release, [llength $pending] on $created new buffers"

# Every scan flop is on a chain and shifts under the enable.
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach pin {SI SE CLK} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        puts "loose scan pin [$inst getName]/$pin"
        incr loose
      }
    }
  }
}
if {$loose > 0} {
  eco_fail "$loose scan or clock pins are unconnected"
}
eco_remove_empty_nets

# ------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------

# The cells of the release keep their size and place: repair may only size
# and move new cells, and buffer any net.
set frozen 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    $inst setDoNotTouch 1
    incr frozen
  }
}
puts "eco: $frozen cells of the release held from repair"

stage_adopt_cells
detailed_placement

# The global router leaves nets that carry wires alone, so nets whose pins
# changed or moved lose their wires first.
set destroyed 0
foreach net [eco_changed_nets $::env(ECO_FLOW_DIR)/eco_nets.before] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed ahead of the global route"

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
global_route -congestion_iterations 50 \
  -congestion_report_file $::env(ECO_FLOW_DIR)/12_eco_repair.congestion.rpt -verbose

estimate_parasitics -global_routing
stage_report_timing 12_eco_repair.before
global_route -start_incremental
stage_repair

# As in the flow, SLVT cells on paths with slack to spare go back to LVT,
# which keeps SLVT within a quarter of the cells.
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_MARGIN)
stage_adopt_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(ECO_FLOW_DIR)/12_eco_repair.congestion.rpt
check_placement -verbose
stage_check_supplies

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

stage_check_macros
estimate_parasitics -global_routing
stage_report_timing 12_eco_repair
eco_report_regions $::env(ECO_FLOW_DIR)/12_eco_repair.regions.rpt
report_design_area

stage_write 12_eco_repair
