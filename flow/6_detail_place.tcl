# ------------------------------------------------------------------
# 6_detail_place.tcl  Repair and legal placement
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
stage_read 5_scan_stitch

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------

# Each port meets a buffer of its own, so that the chip sees one known load
# and drive at every pin; the clock inputs keep their test muxes.
buffer_ports -inputs -outputs
stage_adopt_cells

estimate_parasitics -placement
repair_design
stage_adopt_cells

# Global placement moves some registers out of their regions. They are legalized
# back before timing repair, which then sees the distances that will stand.
detailed_placement

# Setup is repaired on the placement, ahead of the tree, against ideal clocks. Hold
# waits for the tree.
estimate_parasitics -placement
repair_timing -setup
stage_adopt_cells
detailed_placement
improve_placement
check_placement -verbose
stage_check_supplies

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

stage_check_macros
stage_check_constraints 6_detail_place
estimate_parasitics -placement
stage_report_timing 6_detail_place
report_design_area

stage_write 6_detail_place
write_verilog $::env(FLOW_DIR)/6_detail_place.v
