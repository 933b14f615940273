# ------------------------------------------------------------------
# views.tcl  Timing model of one mode and corner, and the abstract
# ------------------------------------------------------------------

# One corner a session: with several loaded, a model takes the slow
# clock-to-output at the fast corner too.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set libraries [expr {$::env(CORNER) eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach lib $libraries {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/10_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
}
read_spef $::env(FLOW_DIR)/final.spef

set name fordyce_dpd_$::env(MODE)_$::env(CORNER)
write_timing_model -library_name $name -cell_name fordyce_dpd $::env(VIEW_DIR)/$name.lib

# The abstract and the netlist are the same in every mode.
if {$::env(MODE) eq "func_a" && $::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/fordyce_dpd.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $::env(VIEW_DIR)/fordyce_dpd.v
}
