# ------------------------------------------------------------------
# closure_timing.tcl  Worst paths and cell slacks, one mode and corner
# ------------------------------------------------------------------

# The session is opened as mode_timing.tcl opens it: one corner's libraries,
# the mode's own constraints, the built tree and the extracted parasitics.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set corner $::env(CORNER)
set libraries [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach lib $libraries {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/$::env(ROUTED).odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# As in mode_timing.tcl, the test controls stay free in shift so that the
# clock gates are timed as open.
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_DIR)/final.spef

# A session on altered constraints carries a tag of its own in its file names.
set tag [expr {[info exists ::env(CLOSURE_TAG)] ? $::env(CLOSURE_TAG) : $::env(MODE)}]
set name $::env(CLOSURE_DIR)/$tag.$corner
set header "closure session mode $tag corner $corner database $::env(ROUTED).odb parasitics final.spef"

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------

# Setup is read at the slow corner only, hold at both. Each path group
# gives its worst endpoints, and the report keeps the worst over all groups.
# CLOSURE_SLACK_MAX keeps only the setup paths below it, every one of them.
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
foreach delay $checks {
  set file $name.$delay.paths
  set channel [open $file w]
  puts $channel $header
  close $channel
  set count $::env(CLOSURE_PATHS)
  set limit {}
  if {$delay eq "max" && [info exists ::env(CLOSURE_SLACK_MAX)]} {
    set count 1000000
    set limit [list -slack_max $::env(CLOSURE_SLACK_MAX)]
  }
  report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 {*}$limit \
    -sort_by_slack -format full_clock_expanded -fields {input_pin} -digits 3 >> $file
  set channel [open $file a]
  puts $channel "end of paths"
  close $channel
}

# ------------------------------------------------------------------
# Failing endpoints
# ------------------------------------------------------------------

# Every setup endpoint below zero, with the period of its clock. The routed
# layout has none; a session on constraints with a shorter period lists
# what that period would break before any new repair.
if {$corner eq "slow"} {
  set channel [open $name.failing w]
  puts $channel $header
  set ends 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set clock [get_property $path endpoint_clock]
    set period [expr {$clock eq "" ? 0.0 : [get_property $clock period]}]
    puts $channel [format "%s %s %.3f %.3f" [get_full_name [get_property $path endpoint]] \
      [expr {$clock eq "" ? "none" : [get_name $clock]}] $period [get_property $path slack]]
    incr ends
  }
  puts $channel "end of endpoints $ends"
  close $channel
}

# ------------------------------------------------------------------
# Stages around the failing paths
# ------------------------------------------------------------------

# In the session at the shorter period, each failing end gets the worst
# setup slack into its path's start register (the stage before) and out of
# its own register (the stage after). A port start has no stage before, and
# the scan pins count for neither.
proc worst_slack {inst direction} {
  set worst INF
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == $direction"] {
    if {[get_property $pin is_register_clock] || [get_property $pin lib_pin_name] in {SI SE}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq "INF"} {
    return none
  }
  return [format %.3f $worst]
}

if {$corner eq "slow" && [info exists ::env(CLOSURE_SLACK_MAX)]} {
  set channel [open $name.stages w]
  puts $channel $header
  set ends 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      set start_name [get_full_name $start]
      set before port
    } else {
      set start_inst [get_cells -of_objects $start]
      set start_name [get_full_name $start_inst]
      set before [worst_slack $start_inst input]
    }
    if {[get_property $end is_port]} {
      set after port
    } else {
      set after [worst_slack [get_cells -of_objects $end] output]
    }
    puts $channel [format "%s %s %s %s" [get_full_name $end] $start_name $before $after]
    incr ends
  }
  puts $channel "end of stages $ends"
  close $channel
}

# ------------------------------------------------------------------
# Cell slacks
# ------------------------------------------------------------------

# Worst setup and hold slack through every output pin of a logic cell, so
# that each added or resized cell can be placed on the paths it serves.
set channel [open $name.slacks w]
puts $channel $header
set pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    puts $channel "[get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
    incr pins
  }
}
puts $channel "end of slacks $pins pins"
close $channel
