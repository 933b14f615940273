# ------------------------------------------------------------------
# synth.tcl  Gatesyn synthesis at the slow corner, units kept
# ------------------------------------------------------------------
#
# gatesyn tools/synth.tcl top=NAME out=DIR sdc=FILE files=LIST [param=NAME=VALUE ..]

set settings [dict create top fordyce_dpd out build/synth sdc constraints/func_a.sdc files "" \
  threads 4 effort medium flavors {LVT SLVT} small_cells no]
set parameters {}
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  if {$key eq "param"} {
    lappend parameters $value
  } else {
    dict set settings $key $value
  }
}
set top    [dict get $settings top]
set out    [dict get $settings out]
set kit    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# LVT comes first and sets the units (ps, fF); SLVT serves late paths. RVT
# is read for the port drivers that the constraints name, and is mapped to
# only when the flavors setting lists it.
set_thread_count [dict get $settings threads]
foreach flavor {LVT SLVT RVT} {
  read_liberty [list \
    $kit/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $kit/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib]
}

# Macros last, because their views are in ns and pF
read_liberty [list \
  $kit/fakeram_256x128.lib \
  $kit/fakeram_256x64.lib \
  $kit/fakeram7_64x256.lib \
  $kit/fakeregfile_128x64.lib]

# Scan flops are placed by the scan step, which swaps DFFHQN for SDFH,
# so synthesis maps to DFFHQN only. DFFHQx4 has no scan twin.
set dont_use {SDF* DFFHQx4* DFFLQx4* ICGx*DC_ASAP7*}
foreach {flavor suffix} {LVT L SLVT SL RVT R} {
  if {$flavor ni [dict get $settings flavors]} {
    lappend dont_use *_ASAP7_75t_$suffix
  }
}
if {![dict get $settings small_cells]} {
  lappend dont_use *x1p*_ASAP7* *xp*_ASAP7*
}
set_dont_use $dont_use

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set sources {}
set list_file [open [dict get $settings files]]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_file

set read_options [list -top $top]
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$sources

# The units stay whole where they stand, timed with the whole design, so
# that every cell of the flat netlist carries its unit's instance name.
# The floorplan finds the units' cells by that name. The clock unit is
# flattened instead, because the constraints name its cells through the
# flattened levels (u_clock.u_root.u_or), which a kept module would turn
# into u_clock/u_root.u_or. Its cells keep their names all the same.
set units {dpd_tx_in dpd_basis dpd_main_delay dpd_actuator dpd_dac_out
           dpd_align dpd_capture dpd_analysis dpd_lms dpd_packet}

# The modules that take differences of two products are kept inside their
# units as well, so that the equivalence run proves each alone. Within the
# whole capture or LMS unit the checker left some of these registers open.
set product_modules {dpd_capture_error dpd_lms_term*}

# The status FIFO is kept too, so that the register word it takes stays a net
# of its own. A metal change of a register read then mends that net and leaves
# the logic of the 15 slots behind it as it stands.
set eco_modules {dpd_status_fifo}
set_keep_hierarchy -in_place [concat $units $product_modules $eco_modules]

# Registers keep their source names and polarity so that the equivalence
# checker and the sign-off RTL comparison can pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top

read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# ------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------

set_clock_gating -cells ICGx2_ASAP7_75t_SL -min_bits 4

# ------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------

# Without -provable the fused sums of products in the analysis mixers come
# out in a form that the equivalence run can't prove within CI's time. It
# costs about 1% in cells and no slack in the trials.
synthesize -effort [dict get $settings effort] -provable

report_results
report_estimate -path_count 4
report_checks -path_count 20 -format end

# Cell counts by kind and threshold
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 LVT 0 SLVT 0 RVT 0]
set cell_area 0.0
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  dict incr counts cells
  if {![string match fake* $kind]} {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $kind]} {
    dict incr counts flops
  } elseif {[string match ICG* $kind]} {
    dict incr counts clock_gates
  } elseif {[string match fake* $kind]} {
    dict incr counts macros
  }
  switch -glob -- $kind {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
  }
}
set summary [open $out/$top.summary w]
dict for {name value} $counts {
  puts $summary [format "%-12s %8d" $name $value]
}
puts $summary [format "%-12s %8.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
puts $summary [format "%-12s %8.1f" cell_area $cell_area]
puts $summary [format "%-12s %8.1f" wns_ideal_ps [worst_slack -max]]
close $summary

# The flow reads the flat netlist. The equivalence run takes the units one
# at a time from the netlist that keeps them as modules.
write_netlist -flat -paths $out/$top.v
write_netlist $out/$top.units.v
write_register_record $out/$top.registers.tsv
