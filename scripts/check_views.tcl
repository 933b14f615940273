# ------------------------------------------------------------------
# check_views.tcl  Port slacks of the flat block or of a model top
# ------------------------------------------------------------------

set corner $::env(CORNER)
if {$corner eq "slow"} {
  set libraries $::env(LIB_SLOW)
  set delay max
} else {
  set libraries $::env(LIB_FAST)
  set delay min
}
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------
# Flat block
# ------------------------------------------------------------------

# Opened as the flow's timing reports open the routed design
if {$::env(SESSION) eq "flat"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $libraries {
    read_liberty $lib
  }
  read_db $::env(FLOW_DIR)/$::env(ROUTED).odb
  set ::clock_tree_built 1
  read_sdc constraints/$::env(MODE).sdc
  if {$::env(MODE) eq "shift"} {
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set_propagated_clock [all_clocks]
  read_spef $::env(FLOW_DIR)/final.spef
}

# ------------------------------------------------------------------
# Model top
# ------------------------------------------------------------------

# The block is one cell from its abstract and timing model. The corner's cell
# libraries are read for the driving cells that the constraints name.
if {$::env(SESSION) eq "top"} {
  read_lef [lindex $::env(LEF_FILES) 0]
  read_lef $::env(VIEW_LEF)
  foreach lib $libraries {
    read_liberty $lib
  }
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(TOP_DESIGN)
  read_sdc $::env(TOP_SDC)
  if {$::env(MODE) eq "shift"} {
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

proc lines_of {path} {
  set handle [open $path]
  set text [string trim [read $handle]]
  close $handle
  return [expr {$text eq "" ? {} : [split $text "\n"]}]
}

# An output's paths from the asynchronous inputs have a bound that ignores
# clock latency, which the top cannot restate against the reference register.
# They are reported apart, as the latest or earliest arrival at the output,
# and the slack covers the other paths alone.
set path_limit 1000
set asynchronous [lines_of $::env(ASYNCHRONOUS)]
set result [open $::env(RESULT) w]
foreach name [lines_of $::env(PORTS)] {
  set port [get_ports $name]
  if {[get_property $port direction] ne "output"} {
    puts $result "slack $name [get_property $port slack_$delay]"
    continue
  }
  set ends [find_timing_paths -to $port -path_delay $delay -group_path_count $path_limit \
    -endpoint_path_count $path_limit -unique_paths_to_endpoint]
  if {[llength $ends] >= $path_limit} {
    puts $result "more than $path_limit paths to $name"
    continue
  }
  set slack INF
  set arrival ""
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    if {[lsearch -exact $asynchronous $start] < 0} {
      set value [get_property $end slack]
      if {$slack eq "INF" || $value < $slack} {
        set slack $value
      }
      continue
    }
    set value [get_property [lindex [get_property $end points] end] arrival]
    if {$arrival eq "" || ($delay eq "max" && $value > $arrival) || ($delay eq "min" && $value < $arrival)} {
      set arrival $value
    }
  }
  puts $result "slack $name $slack"
  if {$arrival ne ""} {
    puts $result "asynchronous $name $arrival"
  }
}
if {$::env(SESSION) eq "flat"} {
  foreach name [lines_of $::env(REFERENCES)] {
    set pin [get_pins $name]
    puts $result "arrival $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }

  # The register that this session's own constraints count the port delays from
  set written $::env(RESULT).sdc
  write_sdc $written
  set handle [open $written]
  set text [read $handle]
  close $handle
  if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> name]} {
    set pin [get_pins $name]
    puts $result "own $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
}
puts $result done
close $result
