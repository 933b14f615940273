# ------------------------------------------------------------------
# cts_latency.tcl  Insertion delay of the trial tree in one mode
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(FLOW_DIR)/7_cts_trial.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals at the slow corner over register and macro clock pins, the clock gates'
# own pins left out. Latest is with the late derate, skew is between late arrivals.
set root [get_pins $::env(CLOCK_ROOT_PIN)]
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      lappend macro_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set report [open $::env(FLOW_DIR)/7_cts_trial.$::env(MODE).rpt w]
foreach clock [all_clocks] {
  set figures [dict create register {0.0 1e9 1e9 0} macro {0.0 1e9 1e9 0}]
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || abs($late) > 1e20} {
      continue
    }
    set kind [expr {[lsearch -exact $macro_pins [get_full_name $pin]] >= 0 ? "macro" : "register"}]
    lassign [dict get $figures $kind] latest least earliest count
    dict set figures $kind [list [expr {max($latest, $late)}] [expr {min($least, $late)}] \
      [expr {min($earliest, $early)}] [incr count]]
  }
  set root_arrival [get_property $root arrival_max_rise]
  dict for {kind values} $figures {
    lassign $values latest least earliest count
    if {$count == 0} {
      continue
    }
    set line [format "%-7s %-9s %-8s %5d pins  latest %6.1f  before derate %6.1f  skew %6.1f  earliest %6.1f  root %6.1f ps" \
      $::env(MODE) [get_name $clock] $kind $count $latest [expr {$latest / 1.05}] [expr {$latest - $least}] \
      $earliest $root_arrival]
    puts $report $line
    puts "insertion $line"
  }
}
report_clock_latency -corner slow
report_clock_skew -corner slow
close $report
