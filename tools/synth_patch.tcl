# ------------------------------------------------------------------
# synth_patch.tcl  Gatesyn mapping of an ECO patch onto spare types
# ------------------------------------------------------------------
#
# gatesyn tools/synth_patch.tcl in=FILE out=FILE cells="CELL ..."

set settings [dict create in "" out "" cells ""]
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth_patch.tcl: expected key=value, got '$word'"
  }
  dict set settings $key $value
}
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_liberty [list \
  $kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]

# Every cell but the spare types is barred, so the patch maps onto them alone.
set allowed [dict get $settings cells]
set barred {}
foreach cell [get_lib_cells *] {
  if {[get_name $cell] ni $allowed} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred

read_rtl -top eco_patch [dict get $settings in]
link_design eco_patch
synthesize -goal area
report_results
write_netlist -flat [dict get $settings out]
