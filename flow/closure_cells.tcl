# ------------------------------------------------------------------
# closure_cells.tcl  Cells, connections and limit checks of one stage
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(FLOW_DIR)/$::env(STAGE).odb

set block [ord::get_db_block]
set name $::env(CLOSURE_DIR)/$::env(STAGE)
set header "closure cells stage $::env(STAGE)"

# ------------------------------------------------------------------
# Cells and ports
# ------------------------------------------------------------------

# Fillers, decaps and taps carry no signal and are left out.
set channel [open $name.cells w]
puts $channel $header
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$net eq "NULL" || $type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    lappend pins "[[$iterm getMTerm] getName]:[[$iterm getMTerm] getIoType]:[$net getName]"
  }
  puts $channel "cell [$inst getName] $master [join $pins { }]"
  incr cells
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
    puts $channel "port [$bterm getName] [$bterm getIoType] [$net getName]"
  }
}
puts $channel "end of cells $cells"
close $channel

# ------------------------------------------------------------------
# Limit checks
# ------------------------------------------------------------------

# The database that a design repair started from is read as that stage read
# it, with the merged constraints and placement estimates, and its slew,
# capacitance and fanout violators are listed.
if {$::env(LIMITS) ne "none"} {
  if {$::env(LIMITS) eq "tree"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$::env(LIMITS) eq "tree"} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  }
  estimate_parasitics -placement
  set file $name.limits
  set channel [open $file w]
  puts $channel $header
  close $channel
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set channel [open $file a]
  puts $channel "end of limits"
  close $channel
}
