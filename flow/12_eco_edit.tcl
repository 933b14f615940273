# ------------------------------------------------------------------
# 12_eco_edit.tcl  Patch of the routed base onto its spare cells
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
source $::env(FLOW_SCRIPTS)/eco.tcl
stage_read $::env(ROUTED) 1
source $::env(ECO_FLOW_DIR)/eco_patch.tcl

set block [ord::get_db_block]
eco_write_signatures $::env(ECO_FLOW_DIR)/eco_nets.before

# Cell places and masters, to show that the patch moves and swaps nothing
proc eco_cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    lappend state "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  }
  return [lsort $state]
}
set cells_before [eco_cell_state]

# ------------------------------------------------------------------
# Spares in use
# ------------------------------------------------------------------

foreach entry $eco_spares {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    eco_fail "no spare $name of $master"
  }
  $inst setDoNotTouch 0
}

# ------------------------------------------------------------------
# Cut nets
# ------------------------------------------------------------------

# A mended cut net keeps its loads. Its old driver moves to a net of its own,
# which the patch may read as the base function.
set moved 0
foreach entry $eco_end_points {
  lassign $entry target pin source
  if {$pin ne "-"} {
    continue
  }
  set net [$block findNet $target]
  if {$net eq "NULL"} {
    eco_fail "no cut net $target"
  }
  set driver [eco_driver $net]
  if {$driver eq ""} {
    eco_fail "cut net $target has no driver"
  }
  set base [odb::dbNet_create $block ${target}_eco_base]
  $driver disconnect
  $driver connect $base
  incr moved
}
puts "eco: $moved cut nets took their base function onto a net of its own"

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

foreach entry $eco_connections {
  lassign $entry name pin source
  eco_connect [eco_iterm $name $pin] [eco_net $source]
}

foreach entry $eco_end_points {
  lassign $entry target pin source
  if {$pin eq "-"} {
    set net [$block findNet $target]
    set new [eco_net $source]
    if {$new ne $net} {
      # The cut net's new function is a net that stands already, so its loads move there.
      foreach iterm [$net getITerms] {
        eco_connect $iterm $new
      }
    }
    continue
  }
  eco_connect [eco_iterm $target $pin] [eco_net $source]
}
puts "eco: [llength $eco_connections] spare pins and [llength $eco_end_points] end points connected"

# Every used spare drives a net with loads
foreach entry $eco_spares {
  set inst [$block findInst [lindex $entry 0]]
  set name [lindex $entry 0]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      eco_fail "spare $name drives nothing"
    }
  }
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

if {[eco_cell_state] ne $cells_before} {
  eco_fail "the patch moved, swapped or added cells"
}
stage_check_supplies 0

set ::env(FLOW_DIR) $::env(ECO_FLOW_DIR)
stage_write 12_eco_edit
