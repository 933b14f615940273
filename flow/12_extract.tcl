# ------------------------------------------------------------------
# 12_extract.tcl  Parasitics of the routed design
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(FLOW_DIR)/$::env(ROUTED).odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
