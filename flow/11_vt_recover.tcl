# ------------------------------------------------------------------
# 11_vt_recover.tcl  Threshold swap by slack on the routed database
# ------------------------------------------------------------------

# Every session starts again from the routed database, and the swap list in
# VT_WORK carries the decisions from one session to the next.
set step    $::env(VT_STEP)
set work    $::env(VT_WORK)
set routed  10_detail_route
set swaps   $work/swaps.tsv

proc vt_fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The wires never change in this stage, so one extraction serves every session.
if {$step eq "extract"} {
  source $::env(FLOW_SCRIPTS)/load.tcl
  read_db $::env(FLOW_DIR)/$routed.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $work/routed.spef
  exit 0
}

# ------------------------------------------------------------------
# Session
# ------------------------------------------------------------------

if {$step eq "write"} {
  source $::env(FLOW_SCRIPTS)/load.tcl
  source $::env(FLOW_SCRIPTS)/stage.tcl
  read_db $::env(FLOW_DIR)/$routed.odb
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  set corner $::env(CORNER)
  set mode   $::env(MODE)
  foreach lib [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}] {
    read_liberty $lib
  }
  set_thread_count $::env(THREADS)
  read_db $::env(FLOW_DIR)/$routed.odb
}

set db    [ord::get_db]
set block [ord::get_db_block]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set ::vt_cell($name) $cell
  set ::vt_inst($name) [sta::sta_to_db_inst $cell]
  set ::vt_name([$::vt_inst($name) getName]) $name
}

# ------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------

set ::vt_slower {SL L L R}

proc vt_flavor {master} {
  if {[regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base flavor]} {
    return [list $base $flavor]
  }
  return {}
}

# The routed wires stay as they are, so a master may only be swapped for one
# of the same size and pins.
proc vt_swap {name master} {
  set inst $::vt_inst($name)
  set new [$::db findMaster $master]
  if {$new eq "NULL"} {
    vt_fail "no master $master for $name"
  }
  set old [$inst getMaster]
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    vt_fail "$master is not the size of [$old getName] ($name)"
  }
  if {![$inst swapMaster $new]} {
    vt_fail "$name could not take $master"
  }
}

proc vt_read_swaps {} {
  array unset ::vt_original
  array unset ::vt_class
  if {![file exists $::swaps]} {
    return
  }
  set channel [open $::swaps]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] name original current class
    if {![info exists ::vt_inst($name)]} {
      vt_fail "swap list names $name, which the routed database does not hold"
    }
    if {[[$::vt_inst($name) getMaster] getName] ne $original} {
      vt_fail "swap list gives $original for $name, the database [[$::vt_inst($name) getMaster] getName]"
    }
    set ::vt_original($name) $original
    set ::vt_current($name) $current
    set ::vt_class($name) $class
  }
  close $channel
}

proc vt_swap_text {} {
  set text "# instance\toriginal\tcurrent\tclass\n"
  foreach name [lsort [array names ::vt_original]] {
    if {$::vt_current($name) ne $::vt_original($name)} {
      append text "$name\t$::vt_original($name)\t$::vt_current($name)\t$::vt_class($name)\n"
    }
  }
  return $text
}

proc vt_write_swaps {} {
  set channel [open $::swaps.part w]
  puts -nonewline $channel [vt_swap_text]
  close $channel
  file rename -force $::swaps.part $::swaps
}

proc vt_apply_swaps {} {
  foreach name [array names ::vt_original] {
    vt_swap $name $::vt_current($name)
  }
}

# ------------------------------------------------------------------
# Write
# ------------------------------------------------------------------

if {$step eq "write"} {
  vt_read_swaps
  vt_apply_swaps
  puts "vt_recover: [array size ::vt_original] cells take a slower threshold"
  stage_check_supplies
  if {![design_is_routed]} {
    vt_fail "nets are left unrouted"
  }
  stage_write 11_vt_recover
  write_verilog $::env(FLOW_DIR)/11_vt_recover.v
  exit 0
}

# ------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------

# The port delays refer to the register nearest the mean clock arrival, which
# the constraints pick when they are read, so a check reads them only once
# the swaps are in, as sign-off will.
if {$step eq "check"} {
  vt_read_swaps
  vt_apply_swaps
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# As in mode_timing.tcl, the test controls stay free in shift so that the
# clock gates are timed as open.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
read_spef $work/routed.spef

# ------------------------------------------------------------------
# Cells kept
# ------------------------------------------------------------------

# Everything the clock passes through, from the three clock ports down to the
# register and macro clock pins, keeps its threshold: tree and macro buffers,
# clock gates, test muxes, the root OR and the tree's dummy loads. Their delays
# set the insertion delay and the mode match.
proc vt_sequential {master} {
  if {![info exists ::vt_sequential($master)]} {
    set cells [get_lib_cells -quiet */$master]
    set ::vt_sequential($master) [expr {[llength $cells] && [get_property [lindex $cells 0] is_sequential]}]
  }
  return $::vt_sequential($master)
}

proc vt_clock_cells {} {
  set nets {}
  foreach port {clk_rf clk_bb scan_clk} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      vt_fail "no clock net on port $port"
    }
    lappend nets [$bterm getNet]
  }
  set clock_cells [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [dict exists $clock_cells [$inst getName]]} {
        continue
      }
      if {![string match ICG* $master] && [vt_sequential $master]} {
        continue
      }
      dict set clock_cells [$inst getName] $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lmap db_name [dict keys $clock_cells] {set ::vt_name($db_name)}]
}

# The clock unit keeps every cell: its source gates and muxes are on the clock,
# and its synchronizers' resolution time is not timed.
proc vt_eligible {} {
  foreach name [vt_clock_cells] {
    set kept($name) 1
  }
  set channel [open $::work/clock_cells.txt w]
  puts $channel [join [lsort [array names kept]] \n]
  close $channel
  set eligible {}
  foreach name [array names ::vt_cell] {
    set master [[$::vt_inst($name) getMaster] getName]
    set flavor [vt_flavor $master]
    if {$flavor eq "" || [lindex $flavor 1] eq "R" || [info exists kept($name)]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} $master] || [string match u_clock.* $name]} {
      continue
    }

    # Spares keep the threshold of their plan, which the change method maps onto.
    if {[$::vt_inst($name) isDoNotTouch]} {
      continue
    }

    # A register's threshold moves the load on its clock pin, so the swaps of
    # many registers move the clock arrivals and with them the register that
    # the port delays refer to, which no swap on a port path accounts for.
    if {!$::env(VT_REGISTERS) && [vt_sequential $master]} {
      continue
    }
    set base [lindex $flavor 0]
    foreach {from to} $::vt_slower {
      if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_$to]]} {
        vt_fail "no timing view of ${base}_ASAP7_75t_$to"
      }
    }
    lappend eligible $name
    set ::vt_pins($name) [get_pins -of_objects $::vt_cell($name)]
    if {![info exists ::vt_class($name)]} {
      set ::vt_class($name) [expr {[vt_sequential $master] ? "register" : "logic"}]
    }
  }
  puts "vt_recover: [llength $eligible] cells may be swapped, [array size kept] clock cells kept"
  return $eligible
}

# ------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------

# Setup is judged at SS and hold at both corners. An end under its margin
# must have been under it before the swaps and may not have lost slack. Both
# rules allow VT_TOLERANCE, because the worst slew of every input of a cell
# sets its output slew, so a swap anywhere in the cone of a side input moves a
# path by hundredths of a picosecond.
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set margin(max) $::env(VT_SETUP_MARGIN)
set margin(min) $::env(HOLD_MARGIN)
set tolerance $::env(VT_TOLERANCE)

proc vt_ends_under {delay} {
  array set worst {}
  foreach end [find_timing_paths -path_delay $delay -slack_max $::margin($delay) -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![info exists worst($name)] || $slack < [lindex $worst($name) 0]} {
      set worst($name) [list $slack $end]
    }
  }
  return [array get worst]
}

# The routed database's own ends under a margin, worst slacks and pins over
# a limit, measured in a session of their own so that the constraints are
# read on that database
proc vt_baseline {} {
  foreach delay $::checks {
    array unset ::vt_before_$delay
    foreach {name entry} [vt_ends_under $delay] {
      set ::vt_before_${delay}($name) [lindex $entry 0]
    }
    set ::vt_worst_before($delay) [worst_slack -$delay]
  }
  array unset ::vt_limits_before
  foreach pin [vt_limit_pins] {
    set ::vt_limits_before($pin) 1
  }
}

proc vt_write_baseline {} {
  set channel [open $::work/baseline.$::mode.$::corner.tsv w]
  puts $channel "vt_recover baseline mode $::mode corner $::corner"
  foreach delay $::checks {
    puts $channel "worst\t$delay\t$::vt_worst_before($delay)"
    upvar #0 ::vt_before_$delay before
    foreach name [lsort [array names before]] {
      puts $channel "end\t$delay\t$name\t$before($name)"
    }
  }
  foreach pin [lsort [array names ::vt_limits_before]] {
    puts $channel "limit\t$pin"
  }
  puts $channel "end of baseline"
  close $channel
}

proc vt_read_baseline {} {
  set path $::work/baseline.$::mode.$::corner.tsv
  if {![file exists $path]} {
    vt_fail "no baseline of $::mode at $::corner"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines 0] ne "vt_recover baseline mode $::mode corner $::corner" ||
      [lindex $lines end] ne "end of baseline"} {
    vt_fail "$path is not a whole baseline of $::mode at $::corner"
  }
  foreach delay $::checks {
    array unset ::vt_before_$delay
  }
  array unset ::vt_limits_before
  foreach line [lrange $lines 1 end-1] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      worst {
        set ::vt_worst_before([lindex $fields 1]) [lindex $fields 2]
      }
      end {
        set ::vt_before_[lindex $fields 1]([lindex $fields 2]) [lindex $fields 3]
      }
      limit {
        set ::vt_limits_before([lindex $fields 1]) 1
      }
      default {
        vt_fail "$path: unparsed line $line"
      }
    }
  }
  foreach delay $::checks {
    if {![info exists ::vt_worst_before($delay)]} {
      vt_fail "$path holds no $delay check"
    }
  }
}

# Pins over their slew or capacitance limit, by name
proc vt_limit_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Path ends that break the rule above
proc vt_violations {} {
  set found {}
  foreach delay $::checks {
    upvar #0 ::vt_before_$delay before
    foreach {name entry} [vt_ends_under $delay] {
      lassign $entry slack end
      set floor [expr {[info exists before($name)] ? min($before($name), $::margin($delay)) : $::margin($delay)}]
      if {$slack < $floor - $::tolerance} {
        lappend found $end
      }
    }
  }
  return $found
}

# An open pin stands for a NULL net here, which later queries warn about.
proc vt_nets {objects} {
  if {![llength $objects]} {
    return {}
  }
  return [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $objects] NULL]
}

# The swapped cells that can have moved a path, looked for in widening rings
# until some are found: the cells on it, every cell on the nets of its cells,
# the cells three levels up the cones of their inputs (a side input's slew
# reaches the path's own output slew), and the registers that load the nets
# of its launch and capture clock paths.
proc vt_path_cells {end} {
  set cells [dict create]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  return $cells
}

proc vt_side_nets {end} {
  set nets {}
  foreach cell [dict values [vt_path_cells $end]] {
    lappend nets {*}[vt_nets [get_pins -of_objects $cell]]
  }
  return $nets
}

proc vt_cone_nets {end} {
  set cells [dict values [vt_path_cells $end]]
  set nets [dict create]
  for {set level 0} {$level < 3 && [llength $cells]} {incr level} {
    set drivers {}
    foreach net [vt_nets [get_pins -of_objects $cells -filter "direction==input"]] {
      set key [get_full_name $net]
      if {[dict exists $nets $key]} {
        continue
      }
      dict set nets $key $net
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        lappend drivers [get_cells -of_objects $driver]
      }
    }
    set cells $drivers
  }
  return [dict values $nets]
}

proc vt_clock_nets {end} {
  set pins {}
  foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
    if {![get_property $pin is_port]} {
      lappend pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"]
    }
  }
  set nets [dict create]
  while {[llength $pins]} {
    set pin [lindex $pins end]
    set pins [lrange $pins 0 end-1]
    if {![llength [get_property $pin clocks]]} {
      continue
    }
    foreach net [vt_nets $pin] {
      set key [get_full_name $net]
      if {[dict exists $nets $key]} {
        continue
      }
      dict set nets $key $net
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
      }
    }
  }
  return [dict values $nets]
}

proc vt_culprits {ends swapped ring} {
  upvar $swapped candidate
  set culprits [dict create]
  foreach end $ends {
    if {$ring eq "path"} {
      foreach name [dict keys [vt_path_cells $end]] {
        if {[info exists candidate($name)]} {
          dict set culprits $name 1
        }
      }
      continue
    }
    foreach net [vt_${ring}_nets $end] {
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[info exists candidate($name)]} {
          dict set culprits $name 1
        }
      }
    }
  }
  return [dict keys $culprits]
}

proc vt_cell_slack {name} {
  set worst 1e30
  foreach pin $::vt_pins($name) {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_new_limit_pins {} {
  set found {}
  foreach pin [vt_limit_pins] {
    if {![info exists ::vt_limits_before($pin)]} {
      lappend found $pin
    }
  }
  return $found
}

# The swapped cells on the net of a pin over its limit
proc vt_limit_culprits {pins swapped} {
  upvar $swapped candidate
  set culprits [dict create]
  foreach name $pins {
    set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    foreach net [vt_nets $object] {
      foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[info exists candidate($cell)]} {
          dict set culprits $cell 1
        }
      }
    }
  }
  return [dict keys $culprits]
}

# Reverts the culprits of every break until none is left. A break with no
# culprit among the swapped cells stops the session.
proc vt_settle {swapped previous} {
  upvar $swapped candidate
  upvar $previous master
  set reverted {}
  for {set round 0} {$round < 20} {incr round} {
    set ends [vt_violations]
    set limits [vt_new_limit_pins]
    if {![llength $ends] && ![llength $limits]} {
      return $reverted
    }
    set culprits [vt_limit_culprits $limits candidate]
    foreach ring {path side cone clock} {
      if {![llength $ends]} {
        break
      }
      set found [vt_culprits $ends candidate $ring]
      if {[llength $found]} {
        lappend culprits {*}$found
        break
      }
    }
    if {![llength $culprits]} {
      if {[llength $limits]} {
        vt_fail "[lindex $limits 0] went over its slew or capacitance limit with no swapped cell on its net"
      }
      set end [lindex $ends 0]
      vt_fail [format "%s lost slack to no swapped cell (%.3f ps)" [get_full_name [get_property $end endpoint]] \
        [get_property $end slack]]
    }
    foreach name [lsort -unique $culprits] {
      vt_swap $name $master($name)
      set ::vt_current($name) $master($name)
      unset candidate($name)
      lappend reverted $name
    }
  }
  vt_fail "swaps still break a margin after 20 rounds of reverts"
}

# ------------------------------------------------------------------
# Decide
# ------------------------------------------------------------------

# Every eligible cell steps one flavor slower (SLVT to LVT, then LVT to RVT)
# while its worst setup slack stays above the margin. Cells go in batches,
# most slack first, each batch on incremental timing, and the culprits of
# any break are put back and not tried again in that step.
proc vt_decide {eligible} {
  foreach {from to} $::vt_slower {
    for {set pass 1} {$pass <= $::env(VT_PASSES)} {incr pass} {
      set ranked {}
      foreach name $eligible {
        set master [[$::vt_inst($name) getMaster] getName]
        if {[lindex [vt_flavor $master] 1] ne $from || [info exists ::vt_rejected($name,$to)]} {
          continue
        }
        set slack [vt_cell_slack $name]
        if {$slack > $::margin(max)} {
          lappend ranked [list $name $slack]
        }
      }
      set ranked [lsort -real -decreasing -index 1 $ranked]
      set tried 0
      set kept 0
      for {set first 0} {$first < [llength $ranked]} {incr first $::env(VT_BATCH)} {
        array unset batch
        array unset previous
        set names {}
        foreach entry [lrange $ranked $first [expr {$first + $::env(VT_BATCH) - 1}]] {
          set name [lindex $entry 0]
          if {[vt_cell_slack $name] > $::margin(max)} {
            lappend names $name
          }
        }
        foreach name $names {
          set master [[$::vt_inst($name) getMaster] getName]
          set previous($name) $master
          set batch($name) 1
          if {![info exists ::vt_original($name)]} {
            set ::vt_original($name) $master
          }
          set ::vt_current($name) "[lindex [vt_flavor $master] 0]_ASAP7_75t_$to"
          vt_swap $name $::vt_current($name)
        }
        incr tried [array size batch]
        foreach name [vt_settle batch previous] {
          set ::vt_rejected($name,$to) 1
        }
        incr kept [array size batch]
      }
      puts [format "vt_recover: %s to %s pass %d: %d ranked, %d tried, %d kept, worst setup %.1f ps" \
        $from $to $pass [llength $ranked] $tried $kept [worst_slack -max]]
      if {$kept == 0} {
        break
      }
    }
  }
}

# ------------------------------------------------------------------
# Check and record
# ------------------------------------------------------------------

# The slack of each end under a margin, before and after the swaps, with the
# list checked, for the stage's own check.
proc vt_record {reverted} {
  set text [vt_swap_text]
  set copy [open $::work/swaps.$::mode.$::corner.tsv w]
  puts -nonewline $copy $text
  close $copy
  set channel [open $::work/check.$::mode.$::corner.tsv w]
  puts $channel [format "vt_recover check mode %s corner %s swaps %d reverted %d" \
    $::mode $::corner [expr {[llength [split $text \n]] - 2}] [llength $reverted]]
  puts $channel [format "limits before %d after %d new %d" [array size ::vt_limits_before] \
    [llength [vt_limit_pins]] [llength [vt_new_limit_pins]]]
  foreach delay $::checks {
    upvar #0 ::vt_before_$delay before
    array unset after
    foreach {name entry} [vt_ends_under $delay] {
      set after($name) [lindex $entry 0]
    }
    puts $channel [format "worst %s margin %.1f before %.3f after %.3f" $delay $::margin($delay) \
      $::vt_worst_before($delay) [worst_slack -$delay]]
    foreach name [lsort -unique [concat [array names before] [array names after]]] {
      set old [expr {[info exists before($name)] ? [format %.3f $before($name)] : "-"}]
      set new [expr {[info exists after($name)] ? [format %.3f $after($name)] : "-"}]
      puts $channel "end\t$delay\t$name\t$old\t$new"
    }
  }
  foreach name $reverted {
    puts $channel "reverted\t$name\t$::vt_original($name)"
  }
  puts $channel "end of check"
  close $channel
}

if {$step eq "baseline"} {
  vt_baseline
  vt_write_baseline
  puts [format "vt_recover: baseline %s %s: %s" $mode $corner \
    [join [lmap delay $checks {format "worst %s %.1f ps" $delay $::vt_worst_before($delay)}] ", "]]
  exit 0
} elseif {$step eq "decide"} {
  vt_baseline
  set eligible [vt_eligible]
  vt_decide $eligible
  set reverted {}
} elseif {$step eq "check"} {
  vt_read_baseline
  foreach name [array names ::vt_original] {
    set swapped($name) 1
  }
  set reverted [vt_settle swapped ::vt_original]
} else {
  vt_fail "unknown step $step"
}
vt_write_swaps
vt_record $reverted
set count 0
foreach name [array names ::vt_original] {
  if {$::vt_current($name) ne $::vt_original($name)} {
    incr count
  }
}
puts [format "vt_recover: %s %s %s: %d cells swapped, %d put back; %s" $step $mode $corner \
  $count [llength $reverted] \
  [join [lmap delay $checks {format "worst %s %.1f ps, before %.1f" $delay [worst_slack -$delay] \
    $::vt_worst_before($delay)}] ", "]]
