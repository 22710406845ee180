# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement around the macros
# ----------------------------------------------------------------------------

source flow/setup.tcl

set density 0.60

read_stage 3_1_scan
read_timing

# Without timing weights the placer spread the event queue's broadcast
# nets over the block, and placement repair started from -949 ps (r07).
# The weights are taken from the slow corner's functional SDC.
global_placement -density $density -timing_driven

save_stage 3_2_global
