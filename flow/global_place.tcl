# ----------------------------------------------------------------------------
# global_place.tcl : global placement around the fixed macros
# ----------------------------------------------------------------------------

source flow/setup.tcl

set density 0.60

read_stage 3_1_scan
read_timing

global_placement -density $density

save_stage 3_2_global
