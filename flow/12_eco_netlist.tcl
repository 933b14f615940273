# ------------------------------------------------------------------
# 12_eco_netlist.tcl  Reference netlist of the ECO for the sign-off
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/eco.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source $::env(ECO_REFERENCE_DIR)/eco_patch.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

# The same patch as the layout's, on the base's synthesized netlist, its
# gates as cells of their own and its registers on the core clock.
lassign [split $::env(CLOCK_ROOT_PIN) /] root_name root_pin
set core_clock [[eco_iterm $root_name $root_pin] getNet]
foreach entry $eco_spares {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    eco_fail "instance $name exists already"
  }
  if {[$master isSequential]} {
    [$inst findITerm CLK] connect $core_clock
  }
}

foreach entry $eco_end_points {
  lassign $entry target pin source
  if {$pin ne "-"} {
    continue
  }
  set net [$block findNet $target]
  set driver [eco_driver $net]
  if {$net eq "NULL" || $driver eq ""} {
    eco_fail "no driven cut net $target"
  }
  set base [odb::dbNet_create $block ${target}_eco_base]
  $driver disconnect
  $driver connect $base
}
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
      foreach iterm [$net getITerms] {
        eco_connect $iterm $new
      }
    }
    continue
  }
  eco_connect [eco_iterm $target $pin] [eco_net $source]
}

write_verilog $::env(ECO_REFERENCE_DIR)/$::env(DESIGN).v
