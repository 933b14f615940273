# ------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block, one step a session
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set_thread_count $::env(THREADS)

set step $::env(VIEW_STEP)
set design $::env(DESIGN)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)

# ------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------

if {$step eq "abstract"} {
  read_db $::env(FLOW_DIR)/$::env(ROUTED).odb
  write_abstract_lef -bloat_occupied_layers $work_dir/$design.abstract.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $view_dir/$design.v
  exit
}

# ------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------

# Both corners are loaded, so each port budget refers to the register nearest
# the mean clock arrival at SS and at FF alike. The parasitics are read before
# the constraints, as sign-off reads them.
if {$step eq "constraints"} {
  define_corners slow fast
  foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
  }
  read_db $::env(FLOW_DIR)/$::env(ROUTED).odb
  read_spef $::env(FLOW_DIR)/final.spef
  set ::clock_tree_built 1
  read_sdc constraints/$::env(MODE).sdc

  set written $work_dir/$design.$::env(MODE).written.sdc
  write_sdc -digits 4 $written
  set handle [open $written]
  set text [read $handle]
  close $handle

  # A session of two corners names the slow library in every driving cell,
  # which a session of the fast corner could not find. The cell names are
  # the same at both corners, so the library is dropped, and so is the
  # header's list of library files, which the view folder does not hold.
  regsub -all { -library \S+} $text {} text
  regsub -all -line {^# libraries:.*\n} $text {} text

  set handle [open $view_dir/$design.$::env(MODE).sdc w]
  puts $handle "# ------------------------------------------------------------------"
  puts $handle "# $design.$::env(MODE).sdc  $::env(MODE) constraints of the routed block"
  puts $handle "# ------------------------------------------------------------------"
  puts $handle ""
  puts -nonewline $handle $text
  close $handle
  exit
}

# ------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------

# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
set libraries [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach lib $libraries {
  read_liberty $lib
}

if {$step eq "model"} {
  read_db $::env(FLOW_DIR)/$::env(ROUTED).odb
  read_spef $::env(FLOW_DIR)/final.spef
  read_sdc $::env(VIEW_SDC)

  # As in the flow's timing reports, the test controls are left free in shift,
  # since a clock gate whose test enable is held at 1 passes no rising edge in
  # this timer.
  if {$::env(MODE) eq "shift"} {
    unset_case_analysis [get_ports {test_mode scan_en}]
  }

  set name ${design}_$::env(MODE)_$corner
  write_timing_model -library_name $name -cell_name $design $view_dir/$name.lib
  exit
}

# ------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------

# The written netlist and constraints alone, in a fresh session
if {$step eq "readback"} {
  read_verilog $view_dir/$design.v
  link_design $design
  puts "views: reading $design.$::env(MODE).sdc"
  read_sdc $view_dir/$design.$::env(MODE).sdc
  puts "views: read $design.$::env(MODE).sdc"
  exit
}

puts "views: unknown step $step"
exit 1
