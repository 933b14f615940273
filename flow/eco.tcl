# ------------------------------------------------------------------
# eco.tcl  Procedures of the ECO stages on the routed database
# ------------------------------------------------------------------

proc eco_fail {message} {
  puts "ECO-ERROR: $message"
  exit 1
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
      eco_fail "net $name exists already"
    }
    $iterm connect $net
  }
  return $net
}

# A port's data enters through the buffer that the flow put at each port.
proc eco_port_source {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    eco_fail "no port $name"
  }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [eco_output_net [$inst findITerm Y] "${name}_eco"]
    }
  }
  return $net
}

# The input that feeds an output port: its buffer's input, or the port itself
proc eco_port_sink {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    eco_fail "no port $name"
  }
  set driver [eco_driver [$bterm getNet]]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

proc eco_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $pin on $inst_name"
  }
  return $iterm
}

# The database net behind a reference of the patch
proc eco_net {ref} {
  set block [ord::get_db_block]
  lassign $ref kind name pin
  switch $kind {
    pin {
      set iterm [eco_iterm $name $pin]
      return [eco_output_net $iterm "${name}_${pin}_eco"]
    }
    port {
      return [eco_port_source $name]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
  }
  eco_fail "unknown reference $ref"
}

proc eco_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

# The patch of eco_patch.tcl on the open database: changed end points let go
# of their old cones, removed registers go, and the new registers, cells and
# connections are made.
proc eco_apply_patch {} {
  global eco_end_points eco_removed eco_registers eco_cells eco_connections
  set db [ord::get_db]
  set block [ord::get_db_block]
  set end_pins {}
  foreach entry $eco_end_points {
    lassign $entry target source
    lassign $target kind name pin
    if {$kind eq "port"} {
      set sink [eco_port_sink $name]
    } elseif {[$block findInst $name] eq "NULL"} {
      # A new register gets its pins once it is built.
      lappend end_pins [list $name $pin $source]
      continue
    } else {
      set sink [eco_iterm $name $pin]
    }
    lappend end_pins [list $sink "" $source]
    if {[$sink getNet] ne "NULL"} {
      $sink disconnect
    }
  }
  puts "eco: [llength $eco_end_points] end points disconnected or new"

  set removed 0
  foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      eco_fail "no register $name to remove"
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "eco: $removed registers removed"

  foreach entry [concat $eco_registers $eco_cells] {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      eco_fail "no cell $master_name"
    }
    if {[odb::dbInst_create $block $master $name] eq "NULL"} {
      eco_fail "instance $name exists already"
    }
  }
  puts "eco: [llength $eco_registers] registers and [llength $eco_cells] cells created"

  foreach entry $eco_connections {
    lassign $entry name pin source
    eco_connect [eco_iterm $name $pin] [eco_net $source]
  }
  foreach entry $end_pins {
    lassign $entry sink pin source
    if {$pin ne ""} {
      set sink [eco_iterm $sink $pin]
    }
    eco_connect $sink [eco_net $source]
  }
}

# ------------------------------------------------------------------
# Frozen cells
# ------------------------------------------------------------------

# Every placed cell of the release is locked, and the locks stay in the
# database until the last stage puts them back to PLACED.
proc eco_lock {} {
  set locked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {[$inst getPlacementStatus] eq "PLACED" && $type ne "CORE_SPACER"} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  puts "eco: $locked cells of the release locked"
}

proc eco_unlock {} {
  set unlocked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 0
      incr unlocked
    }
  }
  puts "eco: $unlocked cells back to PLACED"
}

proc eco_is_new {inst} {
  return [expr {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}}]
}

# ------------------------------------------------------------------
# Net signatures
# ------------------------------------------------------------------

# What a net's wiring depends on: its pins, their cells and where they stand
proc eco_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
  }
  return [lsort $pins]
}

proc eco_write_signatures {file} {
  set channel [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    puts $channel [list [$net getName] [eco_net_signature $net]]
  }
  close $channel
}

# Nets whose pins changed or moved since the signatures were written
proc eco_changed_nets {file} {
  set channel [open $file]
  set before [dict create]
  while {[gets $channel line] >= 0} {
    dict set before [lindex $line 0] [lindex $line 1]
  }
  close $channel
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_net_signature $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# ------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------

# Cells left driving nothing go, over and over, apart from registers, clock
# tree cells, taps, fill and macros.
proc eco_sweep {} {
  set block [ord::get_db_block]
  set swept 0
  set nets_removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
        continue
      }
      if {[regexp {^(ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
      }
      set used 0
      set outputs 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
          set used 1
          break
        }
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal]} {
            set used 1
            break
          }
        }
        if {$used} {
          break
        }
      }
      if {$outputs > 0 && !$used} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} {
      break
    }
    foreach inst $dead {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr swept
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
          incr nets_removed
        }
      }
    }
  }
  puts "eco: $swept cells swept, $nets_removed nets with them"
  return $swept
}

proc eco_remove_empty_nets {} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "eco: $removed empty nets removed"
}

# ------------------------------------------------------------------
# Placement of new cells
# ------------------------------------------------------------------

# Each new cell goes to the centroid of the cells it connects to, in rounds,
# so that chains of new cells settle between their fixed ends. Nets of many
# pins are left out, as they pull every cell to the middle.
proc eco_place_centroids {insts rounds} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cx [expr {([$core xMin] + [$core xMax]) / 2}]
  set cy [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst $insts {
    set position($inst) {}
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set sx 0.0
      set sy 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] > 40} {
          continue
        }
        foreach other $others {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[info exists position($other_inst)]} {
            if {$position($other_inst) eq ""} {
              continue
            }
            lassign $position($other_inst) x y
          } else {
            lassign [$other_inst getLocation] x y
          }
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sx [expr {$sx + [$box xMin]}]
          set sy [expr {$sy + [$box yMin]}]
          incr count
        }
      }
      if {$count > 0} {
        set position($inst) [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
      }
    }
  }
  foreach inst $insts {
    if {$position($inst) eq ""} {
      set position($inst) [list $cx $cy]
    }
    $inst setLocation {*}$position($inst)
    $inst setPlacementStatus PLACED
  }
}

# A new cell joins the group of its unit, by the unit's name at the head of its own.
proc eco_join_units {insts} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    set group [$block findGroup $unit]
    if {$group ne "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  puts "eco: $joined new cells joined their unit's region"
  stage_adopt_cells
}

proc eco_new_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend insts $inst
    }
  }
  return $insts
}

# Utilization of every region: cell area over the region's area
proc eco_report_regions {file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  puts $channel [format "%-18s %10s %10s %8s" region "area um2" "cells um2" "util %"]
  set dbu [$block getDbUnitsPerMicron]
  foreach region [$block getRegions] {
    set area 0.0
    foreach box [$region getBoundaries] {
      set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
    }
    set group [$block findGroup [$region getName]]
    set used 0.0
    if {$group ne "NULL"} {
      foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
    set line [format "%-18s %10.1f %10.1f %8.1f" [$region getName] $area $used [expr {100.0 * $used / max($area, 1e-9)}]]
    puts $channel $line
    puts "region $line"
  }
  close $channel
}

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

# Nets of the tree below a source, through its buffers and inverters only
proc eco_tree_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc eco_clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
      incr count
    }
  }
  return $count
}

# Each new flop hangs on the nearest leaf net of the tree below the source
# that clocks it in the new netlist, within ECO_CLOCK_REACH, while that leaf
# drives fewer sinks than the largest leaf below the source did in the
# release. Loading the leaves beyond that delayed their sinks by up to 90 ps
# and broke the skew limit. A net that also feeds buffers is a branch and
# takes no new flop. The other new flops are grouped by place, and each group
# gets a leaf buffer of its own, of the nearest leaf's type, on that leaf's
# parent net, so that it sits at the tree's depth. A parent takes at most
# half its own load again in new buffers, or its whole subtree runs late.
proc eco_hang_clocks {clocks file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_CLOCK_REACH) * $dbu}]
  set leaves_of [dict create]
  set added [dict create]
  set farthest 0.0
  set waiting [dict create]
  foreach entry $clocks {
    lassign $entry flop source pin
    set key "$source/$pin"
    if {![dict exists $leaves_of $key]} {
      set root [[eco_iterm $source $pin] getNet]
      if {$root eq "NULL"} {
        eco_fail "clock source $key drives no net"
      }
      set leaves {}
      set most 0
      foreach net [eco_tree_nets $root] {
        set count [eco_clock_sinks $net]
        if {$count > 0 && ![eco_drives_buffer $net]} {
          set driver [eco_driver $net]
          lassign [[$driver getInst] getLocation] x y
          lappend leaves [list $net $x $y]
          set most [expr {max($most, $count)}]
          set load([$net getName]) $count
        }
      }
      if {[llength $leaves] == 0} {
        eco_fail "no leaf net below $key"
      }
      dict set leaves_of $key $leaves
      set limit($key) $most
      puts "eco: clock $key has [llength $leaves] leaf nets, each takes new flops up to $most sinks"
    }
    set inst [$block findInst $flop]
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf [dict get $leaves_of $key] {
      lassign $leaf net leaf_x leaf_y
      if {$load([$net getName]) >= $limit($key)} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $net $distance]
      }
    }
    if {$best eq ""} {
      dict lappend waiting $key [list $inst $x $y]
      continue
    }
    lassign $best net distance
    incr load([$net getName])
    set farthest [expr {max($farthest, $distance / double($dbu))}]
    eco_connect [$inst findITerm CLK] $net
    dict incr added [$net getName]
  }

  # Groups of nearby waiting flops, taken in rows of the reach's height
  # and along each row. A group closes at the size of the source's largest
  # leaf, or where the next flop lies more than twice the reach along the row.
  set created {}
  dict for {key flops} $waiting {
    set groups {}
    set group {}
    set band ""
    foreach member [lsort -command [list eco_row_order $reach] $flops] {
      lassign $member inst x y
      set member_band [expr {$y / $reach}]
      if {[llength $group] > 0 && ($member_band != $band || [llength $group] >= $limit($key) ||
                                   $x - [lindex $group 0 1] > 2 * $reach)} {
        lappend groups $group
        set group {}
      }
      set band $member_band
      lappend group $member
    }
    if {[llength $group] > 0} {
      lappend groups $group
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member inst x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set nearest ""
      foreach leaf [dict get $leaves_of $key] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
          set nearest [list $net $distance]
        }
      }
      set leaf_buffer [[eco_driver [lindex $nearest 0]] getInst]
      set parent [eco_clock_parent [[$leaf_buffer findITerm A] getNet] $x $y]
      set index [llength $created]
      set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "eco_clock_leaf_$index"]
      set net [odb::dbNet_create $block "eco_clock_leaf_net_$index"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach member $group {
        lassign $member inst fx fy
        set farthest [expr {max($farthest, (abs($fx - $x) + abs($fy - $y)) / double($dbu))}]
        eco_connect [$inst findITerm CLK] $net
      }
      dict set added [$net getName] [llength $group]
      lappend created $buffer
    }
  }
  stage_adopt_cells

  set channel [open $file w]
  puts $channel [format "%-44s %-22s %6s %6s" "leaf net" "buffer" added sinks]
  dict for {name count} $added {
    set net [$block findNet $name]
    set driver [eco_driver $net]
    set line [format "%-44s %-22s %6d %6d" $name [[[$driver getInst] getMaster] getName] $count [eco_clock_sinks $net]]
    puts $channel $line
  }
  close $channel
  puts [format "eco: %d flops hung on %d leaf nets, %d of them new, the farthest %.1f um from its buffer" \
    [llength $clocks] [dict size $added] [llength $created] $farthest]
}

# Parent net for a new leaf buffer. A parent of the release takes a quarter of
# its own load again; beyond that a copy of its driver, on the same input net,
# takes as many new leaf buffers as the parent drove, so that the new leaves
# sit at the depth and load of the old ones.
proc eco_clock_parent {parent x y} {
  global eco_parent_room eco_parent_copies
  set name [$parent getName]
  if {![info exists eco_parent_room($name)]} {
    set loads 0
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set eco_parent_room($name) [expr {$loads / 4}]
    set eco_parent_room($name,loads) $loads
    set eco_parent_copies($name) {}
  }
  if {$eco_parent_room($name) > 0} {
    incr eco_parent_room($name) -1
    return $parent
  }
  foreach copy $eco_parent_copies($name) {
    if {$eco_parent_room($copy) > 0} {
      incr eco_parent_room($copy) -1
      return [[ord::get_db_block] findNet $copy]
    }
  }
  set block [ord::get_db_block]
  set driver [[eco_driver $parent] getInst]
  set index [llength [lsearch -all -glob [array names eco_parent_room] eco_clock_branch_net_*]]
  set buffer [odb::dbInst_create $block [$driver getMaster] "eco_clock_branch_$index"]
  set net [odb::dbNet_create $block "eco_clock_branch_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set copy [$net getName]
  lappend eco_parent_copies($name) $copy
  set eco_parent_room($copy) [expr {$eco_parent_room($name,loads) - 1}]
  return $net
}

# A net of the tree that feeds further buffers is a branch, not a leaf
proc eco_drives_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Order of waiting flops: by row band of the given height, then along x
proc eco_row_order {height first second} {
  lassign $first inst0 x0 y0
  lassign $second inst1 x1 y1
  set band0 [expr {$y0 / $height}]
  set band1 [expr {$y1 / $height}]
  if {$band0 != $band1} {
    return [expr {$band0 < $band1 ? -1 : 1}]
  }
  return [expr {$x0 < $x1 ? -1 : ($x0 > $x1 ? 1 : 0)}]
}
