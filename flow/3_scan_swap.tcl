# ------------------------------------------------------------------
# 3_scan_swap.tcl  Plain flops replaced by their scan twins
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
stage_read 2_power
source $::env(FLOW_DIR)/scan_exclude.tcl

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# ASAP7's scan flop has QN only, so only the QN flops have a twin that keeps the polarity.
# The twin has two more pins, which swapMaster refuses, so each flop is built anew under its name.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
      break
    }
  }
  if {$excluded} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    stage_fail "no scan twin for $name ($master)"
  }
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops replaced"

# A register left plain would drop out of the chains.
set plain 0
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set cell [$inst getMaster]
  if {![$cell isSequential] || [$cell isBlock] || [string match SDFH* $master] || [string match ICG* $master]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
  } else {
    puts "unscanned register $name ($master)"
    incr plain
  }
}
puts "scan swap: $kept clock-control and synchronizer flops kept off the chains"
if {$plain > 0} {
  stage_fail "$plain registers have no scan twin"
}

stage_write 3_scan_swap
