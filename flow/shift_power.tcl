# ------------------------------------------------------------------
# shift_power.tcl  Shift power and static IR drop at TT
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_TYPICAL) {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/$::env(ROUTED).odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SHIFT_SPEF)
set_propagated_clock [all_clocks]

set work $::env(SHIFT_WORK)

# ------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------

read_saif -scope $::env(SHIFT_SCOPE) $::env(SHIFT_SAIF)
report_activity_annotation > $work/annotation.txt
report_power -digits 6 -format json > $work/power.json
report_power

# ------------------------------------------------------------------
# Macro allowance
# ------------------------------------------------------------------

# The grid carries each macro's Liberty power with the fixed access power of
# its type added, which the sign-off counts in func_a too.
set allowance [dict create]
set file [open $work/allowance.txt]
foreach {cell milliwatts} [read $file] {
  dict set allowance $cell [expr {$milliwatts * 1e-3}]
}
close $file

set macros [open $work/macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![dict exists $allowance $cell]} {
    puts "shift_power: no allowance for macro $name ($cell)"
    exit 1
  }
  set liberty [lindex [sta::instance_power [sta::db_inst_to_sta $inst] [sta::cmd_scene]] 3]
  set added [dict get $allowance $cell]
  set_pdnsim_inst_power -inst $name -power [expr {$liberty + $added}]
  puts $macros "$name $cell $liberty $added"
}
close $macros

# ------------------------------------------------------------------
# IR drop
# ------------------------------------------------------------------

# Each rail is fed only at its landing points on the M7 straps.
set_pdnsim_net_voltage -net VDD -voltage $::env(SHIFT_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/$net.voltage.csv
}
