# ------------------------------------------------------------------
# 8_cts_repair.tcl  Setup and hold repair on the clock tree
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
stage_read 7_cts 1

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The merged constraints hold every mode, so one repair serves func_a, func_b and
# shift at both corners, and no mode gets a change of its own.
estimate_parasitics -placement
stage_repair
improve_placement
check_placement -verbose
stage_check_supplies

# ------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------

# A hold buffer ends on a shift input when every pin that it reaches through
# other hold buffers is the SI pin of a scan flop.
proc hold_ends {inst} {
  set ends {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match hold* [$load getName]]} {
      lappend ends {*}[hold_ends $load]
    } else {
      lappend ends [expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$load getMaster] getName]]}]
    }
  }
  return $ends
}

set hold_buffers 0
set hold_on_shift 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_buffers
  set ends [hold_ends $inst]
  if {[llength $ends] > 0 && [lsearch $ends 0] < 0} {
    incr hold_on_shift
  }
}
puts "hold buffers: $hold_buffers, of which $hold_on_shift end on scan shift inputs"

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

stage_check_macros
stage_check_constraints 8_cts_repair
estimate_parasitics -placement
stage_report_timing 8_cts_repair
report_design_area

stage_write 8_cts_repair
write_verilog $::env(FLOW_DIR)/8_cts_repair.v
