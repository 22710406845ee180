# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement around the macros
# ----------------------------------------------------------------------------

source flow/setup.tcl

set density 0.60

read_stage 3_1_scan
read_timing

# Placement is timing-driven, on the functional SDC at the slow corner.
# Without timing weights the placer spread the broadcast nets of the event
# queue over the block, and placement repair started from -949 ps (r07).
global_placement -density $density -timing_driven

save_stage 3_2_global
