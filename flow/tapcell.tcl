# ----------------------------------------------------------------------------
# tapcell.tcl : well taps, end caps and macro keep-outs
# ----------------------------------------------------------------------------

source flow/setup.tcl

set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo   2.0

read_stage 2_3_pins

# Taps, end caps, 2 um halos
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

save_stage 2_4_tapcell
