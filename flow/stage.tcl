# ------------------------------------------------------------------
# stage.tcl  Database hand-over between stages
# ------------------------------------------------------------------

# Once the tree is built the constraints create the core clocks and propagate
# every clock, and the tree's wires are estimated on the layer they run on.
proc stage_read {name {tree_built 0}} {
  read_db $::env(FLOW_DIR)/$name.odb
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$tree_built} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  }
}

proc stage_write {name} {
  write_db $::env(FLOW_DIR)/$name.odb
  write_def $::env(FLOW_DIR)/$name.def
}

# Cells that a step adds (repair and clock buffers, the scan enable tree) belong to
# no group, and the legalizer keeps such cells out of every region. As the regions
# cover the core, each new cell joins the group of the region it stands in, or of
# the nearest one, ahead of every legalization.
proc stage_adopt_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set best ""
    set best_distance -1
    foreach box $boxes {
      lassign $box group x0 y0 x1 y1
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
      set distance [expr {$dx + $dy}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $group
        set best_distance $distance
        if {$distance == 0} {
          break
        }
      }
    }
    $best addInst $inst
    incr adopted
  }
  puts "regions: $adopted new cells joined the region they stand in"
}

# The placer and the legalizer hold a region's cells inside it and every other cell
# out, and the tree builder and repair put the cells they add only where no region
# lies, however far that is. The regions are therefore lifted while cells are added
# and laid again, with the new cells adopted, before legalization.
proc stage_lift_regions {} {
  set block [ord::get_db_block]
  set saved {}
  foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set members {}
    set group [$block findGroup [$region getName]]
    if {$group ne "NULL"} {
      foreach inst [$group getInsts] {
        lappend members [$inst getName]
      }
      odb::dbGroup_destroy $group
    }
    lappend saved [list [$region getName] [$region getRegionType] $boxes $members]
    odb::dbRegion_destroy $region
  }
  set ::stage_regions $saved
}

proc stage_lay_regions {} {
  set block [ord::get_db_block]
  foreach entry $::stage_regions {
    lassign $entry name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst ne "NULL"} {
        $group addInst $inst
      }
    }
  }
  stage_adopt_cells
}

# Setup and hold repair behind the tree, with the new cells legalized in their regions
# Hold goes first as well: setup repair is taken back whole where it costs hold
# slack at an end that already misses hold (RSZ-9930), which left a layout with
# spares 59 ps short at global route.
proc stage_repair {} {
  repair_design
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  stage_adopt_cells
  detailed_placement
}

proc stage_fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

# Every supply pin must sit on a supply net. The grid is traced only where cells stand on rows.
proc stage_check_supplies {{trace_grid 1}} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    stage_fail "$open supply pins are unconnected"
  }
  if {!$trace_grid} {
    return
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
      stage_fail "supply net $net is broken: $result"
    }
  }
}

# Worst setup and hold slack of every capturing clock, at both corners.
proc stage_report_timing {name} {
  set report [open $::env(FLOW_DIR)/$name.timing.rpt w]
  foreach {corner delay} {slow max fast min} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set endpoint_clock [get_property $path endpoint_clock]
      if {$endpoint_clock eq ""} {
        continue
      }
      set clock [get_name $endpoint_clock]
      set slack [get_property $path slack]
      if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
      }
    }
    dict for {clock slack} $worst {
      set line [format "%-12s %-5s %-5s %10.1f" $clock $corner $delay $slack]
      puts $report $line
      puts "slack $line"
    }
  }
  close $report
}

# No timing end may be left without a constraint or a clock.
proc stage_check_constraints {name} {
  set file $::env(FLOW_DIR)/$name.setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp -line {^Warning: (.*)$} $text -> message]} {
    stage_fail "constraints: $message (see $file)"
  }
}

# Macros lie inside the core, on the site grid, upright, and clear of each other.
proc stage_check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [lindex [[lindex [$block getRows] 0] getSite] 0]
  set step  [$site getWidth]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stage_fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_fail "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $step != 0} {
      stage_fail "macro $name is off the site grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      stage_fail "macro $name is not upright ([$inst getOrient])"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        stage_fail "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    stage_fail "the design holds no macros"
  }
}
