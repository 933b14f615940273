# ------------------------------------------------------------------
# 12_eco_netlist.tcl  Reference netlist of the ECO for the sign-off
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
source $::env(FLOW_SCRIPTS)/eco.tcl
read_verilog $::env(RELEASE_NETLIST)
link_design $::env(DESIGN)
source $::env(ECO_REFERENCE_DIR)/eco_patch.tcl

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

# The same patch as the layout's, on release 1.0's synthesized netlist. New
# registers take their clock source's net directly, as synthesis left them.
eco_apply_patch
foreach entry $eco_clocks {
  lassign $entry flop source pin
  eco_connect [eco_iterm $flop CLK] [[eco_iterm $source $pin] getNet]
}
eco_sweep
eco_remove_empty_nets

write_verilog $::env(ECO_REFERENCE_DIR)/$::env(DESIGN).v
