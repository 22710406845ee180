# ----------------------------------------------------------------------------
# final.tcl : fill, supplies, final database, DEF and netlist
# ----------------------------------------------------------------------------

source flow/corners.tcl

# Plain fillers are used in all three threshold flavours, since a gap takes
# the flavour of its neighbours. Decap cells placed after routing can break
# spacing to the wires above them.
set fillers {}
foreach flavour $flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical [concat TAPCELL_ASAP7_75t_L $fillers]

read_corner_views
read_db $build/5_5_eco_setup.odb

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
