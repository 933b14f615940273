# ------------------------------------------------------------------
# mode_timing.tcl  Slack of one stage in one mode and corner
# ------------------------------------------------------------------

# Sign-off reads one mode and one corner a session, so only that corner's
# libraries are loaded here: slow for setup, fast for hold.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set corner $::env(CORNER)
if {$corner eq "slow"} {
  set libraries $::env(LIB_SLOW)
  set delay max
} else {
  set libraries $::env(LIB_FAST)
  set delay min
}
foreach lib $libraries {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/$::env(STAGE).odb
if {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)

# A clock gate whose test enable is held at 1 passes no rising edge in this timer,
# so in shift every register would go unclocked. The test controls are left free
# here instead, which times the gates as open, as sign-off does.
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::clock_tree_built]} {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set_propagated_clock [all_clocks]
}

# Wires are estimated from the placement or the global routes, or read from
# the extracted parasitics of the routed design.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
switch -glob $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global {
    estimate_parasitics -global_routing
  }
  spef:* {
    read_spef [string range $parasitics 5 end]
  }
  default {
    puts "mode_timing: unknown parasitics $parasitics"
    exit 1
  }
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set name $::env(STAGE).$::env(MODE).$corner
set worst [worst_slack -$delay]
set total [total_negative_slack -$delay]
set failing_paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set failing [llength $failing_paths]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set line [format "%-7s %-5s %-5s wns %8.1f  tns %11.1f  failing %6d ps" \
  $::env(MODE) $corner $check [expr {min($worst, 0.0)}] $total $failing]
puts "timing $line"
set summary [open $::env(FLOW_DIR)/$name.sum w]
puts $summary $line
puts $summary [format "worst slack %.1f ps" $worst]
close $summary

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

# Failing endpoints by register group (bit indices and cell suffixes dropped), the
# worst first, then the worst path of each of the first twelve groups in full.
proc register_group {pin} {
  regsub -all {\[[0-9]+\]} [get_full_name $pin] {[*]} name
  regsub {\$_[A-Z0-9_]+_(/[A-Z]+)?$} $name {} name
  return $name
}
set groups [dict create]
foreach path $failing_paths {
  set key "[register_group [get_property $path startpoint]] -> [register_group [get_property $path endpoint]]"
  set slack [get_property $path slack]
  set endpoint [get_property $path endpoint]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 1 $endpoint]
  } else {
    lassign [dict get $groups $key] worst count worst_endpoint
    if {$slack < $worst} {
      set worst $slack
      set worst_endpoint $endpoint
    }
    dict set groups $key [list $worst [incr count] $worst_endpoint]
  }
}
set rows {}
dict for {key value} $groups {
  lappend rows [list {*}$value $key]
}
set report [open $::env(FLOW_DIR)/$name.paths w]
puts $report [format "%8s %6s  %s" slack ends "start -> end"]
set rows [lsort -real -index 0 $rows]
foreach row $rows {
  lassign $row worst count endpoint key
  puts $report [format "%8.1f %6d  %s" $worst $count $key]
}
puts $report ""
close $report
foreach row [lrange $rows 0 11] {
  report_checks -path_delay $delay -to [lindex $row 2] -fields {capacitance slew fanout input_pin} \
    -digits 1 >> $::env(FLOW_DIR)/$name.paths
}
