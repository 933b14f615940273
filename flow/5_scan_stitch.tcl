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

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

set db [ord::get_db]
foreach buffer $scan_enable_buffers {
  lassign $buffer name master x y sinks
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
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

stage_check_macros
stage_check_constraints 5_scan_stitch
estimate_parasitics -placement
stage_report_timing 5_scan_stitch

stage_write 5_scan_stitch
write_verilog $::env(FLOW_DIR)/5_scan_stitch.v
