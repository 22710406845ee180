# ----------------------------------------------------------------------------
# port_skew_late_clock.tcl : one input register clocked behind delay cells
# ----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {gen_lane\\\[0\\\].u_lane_lock/s1_data*} [$inst getName]]} {
        break
    }
}
set clock_pin [$inst findITerm CLK]
for {set stage 0} {$stage < 2} {incr stage} {
    insert_buffer -net [[$clock_pin getNet] getName] -load_pins [list [$inst getName]/CLK] \
        -buffer_cell HB4xp67_ASAP7_75t_R -buffer_name late_clock_$stage
}
