# ------------------------------------------------------------------
# power_estimate.tcl  Workload power of one stage at TT
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_TYPICAL) {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/$::env(STAGE).odb

# A stage that writes no netlist gets one from its database, for the simulation
if {[info exists ::env(ESTIMATE_NETLIST)]} {
  write_verilog $::env(ESTIMATE_NETLIST)
  exit
}

if {$::env(TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(TREE_BUILT)} {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set_propagated_clock [all_clocks]
}

# Wires are estimated from the placement or the global routes, or read from
# the extracted parasitics of the routed design.
switch -glob $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    estimate_parasitics -global_routing
  }
  spef:* {
    read_spef [string range $::env(PARASITICS) 5 end]
  }
  default {
    puts "power_estimate: unknown parasitics $::env(PARASITICS)"
    exit 1
  }
}

set work $::env(ESTIMATE_WORK)

# ------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------

read_saif -scope $::env(ESTIMATE_SCOPE) $::env(ESTIMATE_SAIF)
report_activity_annotation > $work/annotation.txt
report_power

set table [open $work/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    $internal $switching $leakage $total] "\t"]
  incr count
}
close $table
puts "power_estimate: $count instances written to $work/instances.tsv"

# ------------------------------------------------------------------
# Pin activity
# ------------------------------------------------------------------

# Macros, clock gates, register clock and data pins
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set names *
  } elseif {[string match ICG* $master]} {
    set names {CLK GCLK}
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    set names {CLK D SI}
  } else {
    continue
  }
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    if {$names eq "*" || [get_property $pin name] in $names} {
      lappend pins $pin
    }
  }
}

set table [open $work/pins.tsv w]
puts $table "pin\tdensity_per_s\tduty\tsource"
foreach pin $pins {
  lassign [get_property $pin activity] density duty source
  set name [string map {\\ {}} [get_full_name $pin]]
  regsub {/([^/]+)$} $name {.\1} name
  puts $table "$name\t$density\t$duty\t$source"
}
close $table
puts "power_estimate: [llength $pins] pins written to $work/pins.tsv"
