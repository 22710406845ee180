# ----------------------------------------------------------------------------
# detail_place.tcl : port buffers, electrical repair, legal placement
# ----------------------------------------------------------------------------

source flow/setup.tcl

set port_buffer BUFx2_ASAP7_75t_L

read_stage 3_3_stitched
read_timing 1

# ============================================================================
# Port buffers and electrical repair
# ============================================================================

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The test controls and the gated scan outputs get their port buffers here,
# since buffer_ports skips ports under case analysis.
set held_ports {scan_en test_mode}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend held_ports "scan_out\[$chain\]"
}
foreach port $held_ports {
    set net  [[[ord::get_db_block] findBTerm $port] getNet]
    set name [regsub -all {[\[\]]} $port _]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name port_buffer_$name -net_name ${name}_port
}

# Electrical repair
repair_design

# ============================================================================
# Setup repair
# ============================================================================

# The setup margin is half that of global_route.tcl, since the clock tree
# and the repair after it follow.
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 30 -verbose

# Supply connections
global_connect

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_4_place
