# ----------------------------------------------------------------------------
# floorplan_wider.tcl : floorplan database with its die widened
# ----------------------------------------------------------------------------

read_db $::env(CASE_INPUT)
source tests/cases/utilization_outline.tcl
write_db $::env(CASE_OUTPUT)
