# ------------------------------------------------------------------
# clock_report.tcl  Insertion delay and skew of one mode and corner
# ------------------------------------------------------------------

# One corner's libraries are loaded, as sign-off times each corner, so the
# arrivals carry that corner's delays and the mode's derates alone. SS is
# held to the limits; FF is reported for the neighbours' hold balance.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set libraries [expr {$corner eq "fast" ? $::env(LIB_FAST) : $::env(LIB_SLOW)}]
foreach lib $libraries {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Wires are estimated from the placement or the global routes, or read from
# the extracted parasitics of the routed design.
switch -glob $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
  }
  global {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -global_routing
  }
  spef:* {
    read_spef [string range $::env(PARASITICS) 5 end]
  }
  default {
    puts "clock_report: unknown parasitics $::env(PARASITICS)"
    exit 1
  }
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# Every register and macro clock pin counts, the clock gates' own pins aside.
# Latest is with the late derate, skew is between late arrivals.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      lappend macro_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set root [get_pins $::env(CLOCK_ROOT_PIN)]
set suffix [expr {$corner eq "fast" ? ".fast" : ""}]
set report [open $::env(FLOW_DIR)/$::env(STAGE).clock.$::env(MODE)$suffix.rpt w]
foreach clock [all_clocks] {
  set figures [dict create register {0.0 1e9 1e9 0 0.0} macro {0.0 1e9 1e9 0 0.0}]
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
    lassign [dict get $figures $kind] latest least earliest count sum
    dict set figures $kind [list [expr {max($latest, $late)}] [expr {min($least, $late)}] \
      [expr {min($earliest, $early)}] [incr count] [expr {$sum + $late}]]
  }
  set root_arrival [get_property $root arrival_max_rise]
  dict for {kind values} $figures {
    lassign $values latest least earliest count sum
    if {$count == 0} {
      continue
    }
    set line [format "clock %-8s %-8s pins %6d latest %7.1f least %7.1f mean %7.1f earliest %7.1f root %7.1f" \
      [get_name $clock] $kind $count $latest $least [expr {$sum / $count}] $earliest $root_arrival]
    puts $report $line
    puts "insertion $::env(MODE) $corner $line"
  }
}

# Port budgets count from the register nearest the mean arrival, midway
# between early and late, which the neighbours balance to
foreach clock [get_clocks core_*] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] end]
  set line [format "clock %-8s reference mean %7.1f pin %s" $name [mean_clock_arrival $name] [get_full_name $reference]]
  puts $report $line
  puts "insertion $::env(MODE) $corner $line"
}
close $report
