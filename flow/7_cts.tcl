# ------------------------------------------------------------------
# 7_cts.tcl  Clock tree with the macros on the register tree
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
stage_read 6_detail_place

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire estimate is for thin layers; the tree runs on M5 and above.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well before the
# registers, so their pins are taken off and hung on the register tree afterwards. A
# macro whose wrapper gates its clock keeps its gate as its driver, and the gate's
# clock input is taken off instead.
proc macro_gate {net} {
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne "" && [llength [$net getITerms]] != 2} {
    error "the gate [$gate getName] drives more than its macro"
  }
  return $gate
}

set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set gate [macro_gate $net]
    if {$gate eq ""} {
      lappend macro_clocks $iterm $net ""
      $iterm disconnect
    } else {
      set input [$gate findITerm CLK]
      lappend macro_clocks $iterm [$input getNet] $gate
      $input disconnect
    }
  }
}
puts "macro clock pins taken off: [expr {[llength $macro_clocks] / 3}]"

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

stage_lift_regions
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -apply_ndr none {*}$::env(CTS_ARGS)

# ------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------

# The macros are fed from nets of the tree below the root, reached through buffers
# only, never behind a clock gate, which would change what the macro sees.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

# test_mode reaches the tree through the test muxes as a signal with the scan delay,
# which would hide the clock arrivals, so the functional clocks are timed alone here.
set_case_analysis 0 [get_ports test_mode]

proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    return ""
  }
  return $arrival
}

# Mean late arrival over the register clock pins
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(ICG|fake)} [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && abs($arrival) < 1e20} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
set target [expr {$sum / max($count, 1)}]
puts [format "registers: mean clock arrival %.1f ps over %d pins" $target $count]

# A macro's clock pin is a heavy load, so each ungated pin gets a buffer of its own,
# which stands beside the tap's driver and drives the wire to the macro, so that the
# tree net carries no long branch. A gated pin keeps its gate beside the macro, and the
# wire runs from the tap to the gate. The tap is the tree net that brings the macro
# pin nearest the mean register arrival: the best taps by estimate (CTS_MACRO_TRIES),
# counting CTS_MACRO_SLOPE for each micron to the pin, are tried in turn with each
# driver size, and the macro pin is timed through the buffer or the gate.
set db [ord::get_db]
set buffer_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
set buffer_masters [lmap name $::env(CTS_BUFFERS) {$db findMaster $name}]
set gate_masters [lmap name $::env(CTS_MACRO_GATES) {$db findMaster $name}]
set tree [lsort -unique [tree_nets [lindex $macro_clocks 1]]]
set offset 25.0
set index 0
foreach {iterm net gate} $macro_clocks {
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set taps {}
  set nearest {}
  foreach candidate $tree {
    set driver [lindex [lmap other [$candidate getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
    if {$driver eq ""} {
      continue
    }
    set arrival [late_arrival [pin_name $driver]]
    if {$arrival eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$nearest eq "" || $distance < [lindex $nearest 2]} {
      set nearest [list $candidate $arrival $distance 0 $x $y]
    }
    if {$distance <= $::env(CTS_MACRO_REACH)} {
      set predicted [expr {$arrival + $offset + $::env(CTS_MACRO_SLOPE) * $distance}]
      lappend taps [list $candidate $arrival $distance [expr {abs($predicted - $target)}] $x $y]
    }
  }
  if {[llength $taps] == 0} {
    set taps [list $nearest]
  }

  if {$gate eq ""} {
    set macro_driver [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set leaf [odb::dbNet_create $block "macro_clock_$index"]
    $leaf setSigType CLOCK
    [$macro_driver findITerm Y] connect $leaf
    $iterm connect $leaf
    set input [$macro_driver findITerm A]
    set masters $buffer_masters
    incr index
  } else {
    set macro_driver $gate
    [[$macro_driver findITerm GCLK] getNet] setSigType CLOCK
    set input [$macro_driver findITerm CLK]
    set masters $gate_masters
  }
  $macro_driver setLocation [$pin xMin] [$pin yMin]
  $macro_driver setPlacementStatus PLACED

  set best ""
  foreach tap [lrange [lsort -real -index 3 $taps] 0 [expr {$::env(CTS_MACRO_TRIES) - 1}]] {
    lassign $tap candidate tap_arrival distance score tap_x tap_y
    if {$gate eq ""} {
      $macro_driver setLocation $tap_x $tap_y
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $candidate
    foreach master $masters {
      $macro_driver swapMaster $master
      estimate_parasitics -placement
      set arrival [late_arrival [pin_name $iterm]]
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
        set best [list $candidate $arrival $distance [expr {$arrival - $tap_arrival}] $master $tap_x $tap_y]
      }
    }
  }
  lassign $best tap arrival distance own master tap_x tap_y
  if {$gate eq ""} {
    $macro_driver setLocation $tap_x $tap_y
  }
  $input disconnect
  $input connect $tap
  $macro_driver swapMaster $master
  set offset [expr {($offset + $own - $::env(CTS_MACRO_SLOPE) * $distance) / 2}]
  puts [format "macro clock %s on %s by %s, tap %.1f um away, arrival %.1f ps against %.1f" \
    [pin_name $iterm] [$tap getName] [$master getName] $distance $arrival $target]
}
estimate_parasitics -placement

unset_case_analysis [get_ports test_mode]
stage_lay_regions
detailed_placement
check_placement -verbose
stage_check_supplies

stage_write 7_cts
