# ------------------------------------------------------------------
# 3_spare_cells.tcl  Spare cell clusters, tied off and fixed
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
stage_read 3_scan_swap
source $::env(FLOW_DIR)/spare_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------

# Spare flops hang on the ungated core clock, so that a register added later needs
# no change of a clock net.
lassign [split $::env(CLOCK_ROOT_PIN) /] root_name root_pin
set root_inst [$block findInst $root_name]
if {$root_inst eq "NULL"} {
  stage_fail "no clock root $root_name"
}
set core_clock [[$root_inst findITerm $root_pin] getNet]
if {$core_clock eq "NULL"} {
  stage_fail "the clock root $::env(CLOCK_ROOT_PIN) drives no net"
}

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------

set created 0
set untouched {}
foreach cluster $spare_clusters {
  lassign $cluster cluster_name unit cells ties
  foreach cell $cells {
    lassign $cell name master_name x y orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      stage_fail "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    # The flop is left to the tree builder and the chains, which reconnect its pins.
    if {[$master isSequential]} {
      [$inst findITerm CLK] connect $core_clock
    } else {
      lappend untouched $inst
    }
    incr created
  }

  foreach tie $ties {
    lassign $tie tie_name loads
    set tie_inst [$block findInst $tie_name]
    set net [odb::dbNet_create $block ${tie_name}_net]
    [$tie_inst findITerm L] connect $net
    foreach load $loads {
      lassign $load name pin
      set iterm [[$block findInst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        stage_fail "no pin $pin on $name"
      }
      $iterm connect $net
    }
    lappend untouched $tie_inst
  }
}

# Repair and recovery keep off the gates and ties, which no timing path reaches.
foreach inst $untouched {
  $inst setDoNotTouch 1
}
puts "spares: $created cells in [llength $spare_clusters] clusters"

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    lappend fixed $inst
  }
}
set overlaps 0
foreach cluster $spare_clusters {
  foreach cell [lindex $cluster 2] {
    set inst [$block findInst [lindex $cell 0]]
    set box [$inst getBBox]
    foreach other $fixed {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "spare [$inst getName] overlaps [$other getName]"
        incr overlaps
      }
    }
  }
}
if {$overlaps > 0} {
  stage_fail "$overlaps spare cells overlap fixed cells"
}

stage_check_supplies 0
stage_write 3_spare_cells
