# ------------------------------------------------------------------
# scan_enable_timing.tcl  scan_en paths of the routed layout
# ------------------------------------------------------------------

# The shift mode holds scan_en at 1 and the functional modes at 0, so its change
# between shift and capture is timed here in shift with scan_en free, as a data
# input with the shift mode's port budget (40% of the period, 0 early) against
# the tester's reference register, on the extracted parasitics.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set corner $::env(CORNER)
set libraries [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
foreach lib $libraries {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/$::env(ROUTED).odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_DIR)/final.spef

# A late tester edge stands in for the check's own failing case.
set late [expr {[info exists ::env(SCAN_ENABLE_DELAY)] ? $::env(SCAN_ENABLE_DELAY) : ceil(0.40 * $scan_period)}]
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max $late [get_ports scan_en]
set_input_delay {*}$tester -min 0     [get_ports scan_en]

# ------------------------------------------------------------------
# Worst path and end points
# ------------------------------------------------------------------

set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]
set count [llength $paths]
if {$count == 0} {
  puts "FAIL  scan_en reaches no timed end point at $corner"
  exit 1
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set endpoint [get_full_name [get_property $path endpoint]]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
report_checks -from [get_ports scan_en] -path_delay $delay -format full_clock_expanded \
  > $::env(FLOW_DIR)/scan_enable.$corner.rpt
set line [format "scan_en  %-4s  %-5s  worst %8.1f ps  %d end points  %s" $corner $check $slack $count $endpoint]
if {$slack < 0} {
  puts "FAIL  $line"
  exit 1
}
puts "PASS  $line"
