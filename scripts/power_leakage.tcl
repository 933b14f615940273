# ------------------------------------------------------------------
# power_leakage.tcl  Leakage of every instance at one corner
# ------------------------------------------------------------------

foreach lib $::env(LEAKAGE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LEAKAGE_DEF)

# Leakage needs no activity, so no constraints are read.
set table [open $::env(LEAKAGE_TSV) w]
puts $table "instance\tcell\tleakage_w"
set count 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t[lindex $power 2]"
  incr count
}
close $table
puts "leakage: $count instances written to $::env(LEAKAGE_TSV)"
