# ------------------------------------------------------------------
# 7_cts_trial.tcl  Clock tree trial on the first placement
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
# registers, so their pins are taken off and hung on the register tree afterwards.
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
    if {[$net getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend macro_clocks $iterm $net
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off: [expr {[llength $macro_clocks] / 2}]"

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -apply_ndr none

# ------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------

# Leaf nets of a tree are those that reach register clock pins. Only buffers are passed,
# because a leaf behind a clock gate would change what the macro sees.
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    } elseif {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Each macro takes the nearest leaf that no other macro has taken; the pins of one macro share it.
set taken {}
foreach {iterm net} $macro_clocks {
  set inst [$iterm getInst]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best $net
  set best_distance -1
  foreach leaf [lsort -unique [tree_leaves $net]] {
    set owner [lsearch -exact -index 0 $taken $leaf]
    if {$owner >= 0 && [lindex $taken $owner 1] ne $inst} {
      continue
    }
    set location [driver_location $leaf]
    if {$location eq ""} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  lappend taken [list $best $inst]
  puts [format "macro clock %s/%s on %s, %.1f um from its driver" [$inst getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
repair_clock_tree -no_timing

detailed_placement
check_placement -verbose
stage_check_supplies

stage_write 7_cts_trial
