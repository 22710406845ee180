# ----------------------------------------------------------------------------
# final.tcl : fill, supplies, final database, DEF and netlist
# ----------------------------------------------------------------------------

source flow/corners.tcl

# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires that pass over them.
set fillers   {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set physical  {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

read_corner_views
read_db $build/5_2_route.odb

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $fillers
check_placement -verbose
global_connect

# ============================================================================
# Final views
# ============================================================================

# The database and DEF are written before any extraction, which would drop
# the router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $physical $build/6_final.v
report_design_area
