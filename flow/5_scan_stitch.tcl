# ------------------------------------------------------------------
# 5_scan_stitch.tcl  Scan chains and scan enable tree by location
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
stage_read 4_place
source $::env(FLOW_DIR)/scan_chains.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    stage_fail "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# The scan output is tied low by synthesis, mostly behind a port buffer.
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

# A net that a tie drives, directly or through buffers and inverters
proc tied {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[tie_driver $net] ne ""} {
      return 1
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

foreach chain $scan_chains {
  lassign $chain scan_in scan_out flops
  set shift_net [port_net $block $scan_in]
  foreach flop $flops {
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} {
      stage_fail "no scan flop $flop"
    }
    [$inst findITerm SI] connect $shift_net
    set shift_net [output_net $block [$inst findITerm QN] "${flop}_shift"]
  }

  set out_net [port_net $block $scan_out]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie [tie_driver $out_net]
  if {$tie ne ""} {
    [$block findBTerm $scan_out] disconnect
    [$block findBTerm $scan_out] connect $shift_net
  } elseif {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    if {$tie_net eq "NULL" || [tie_driver $tie_net] eq ""} {
      stage_fail "$scan_out is driven by logic, not by a tie"
    }
    $input connect $shift_net
  } else {
    stage_fail "$scan_out has an unexpected driver"
  }
}

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

set db [ord::get_db]
foreach buffer $scan_enable_buffers {
  lassign $buffer name master x y sinks
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  # A net named as its driver would clash with the instance in a simulator.
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  foreach sink $sinks {
    lassign $sink sink_name pin
    [[$block findInst $sink_name] findITerm $pin] connect $net
  }
}
set enable_net [port_net $block scan_en]
foreach root $scan_enable_roots {
  lassign $root root_name pin
  [[$block findInst $root_name] findITerm $pin] connect $enable_net
}

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# Synthesis ties the test enable of the clock gates it infers low, so their
# registers would hold in shift. Each such gate takes the scan enable from the
# nearest leaf buffer of the tree; the instantiated gates have test_mode already.
set leaves {}
foreach buffer $scan_enable_buffers {
  lassign $buffer name master x y sinks
  if {[lindex $sinks 0 1] eq "SE"} {
    lappend leaves [list $name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && ![tied $net]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf name leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
  }
  $test_enable connect [[[$block findInst $best] findITerm Y] getNet]
  puts [format "clock gate %s takes the scan enable from %s, %.1f um away" [$inst getName] $best \
    [expr {$best_distance / double($dbu)}]]
  incr gates
}
puts "scan: $gates inferred clock gates on the scan enable"

# Ties left driving nothing go.
set unused {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        lappend unused $inst $net
      }
    }
  }
}
foreach {inst net} $unused {
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

stage_adopt_cells

stage_check_supplies 0

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Every scan flop is on a chain and shifts under the enable.
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr loose
      }
    }
  }
}
if {$loose > 0} {
  stage_fail "$loose scan pins are unconnected"
}

# Every clock gate opens in shift, through scan_en or test_mode.
set held 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [tied $net]} {
      puts "clock gate [$inst getName] has its test enable tied"
      incr held
    }
  }
}
if {$held > 0} {
  stage_fail "$held clock gates stay shut in shift"
}

stage_check_macros
stage_check_constraints 5_scan_stitch
estimate_parasitics -placement
stage_report_timing 5_scan_stitch

stage_write 5_scan_stitch
write_verilog $::env(FLOW_DIR)/5_scan_stitch.v
