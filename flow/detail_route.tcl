# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing on the global routes
# ----------------------------------------------------------------------------

source flow/corners.tcl

set signal_layers M2-M7
set clock_layers  M4-M7
set end_iteration 64

# Global routes
read_corner_views
read_db $build/5_1_grt.odb
if {![grt::have_routes]} {
    error "5_1_grt holds no global routes"
}

# ============================================================================
# Detailed route
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc            $report_dir/drc_5_2.rpt \
    -output_maze           $report_dir/maze_5_2.log \
    -droute_end_iter       $end_iteration \
    -drc_report_iter_step  8 \
    -verbose               1

# ============================================================================
# Antennas and checks
# ============================================================================

# The antenna check is kept for the record only. The technology LEF states
# no antenna rules, so repair has nothing to act on.
set antenna_nets [check_antennas -report_file $report_dir/antennas_5_2.txt]
puts "antenna violations: $antenna_nets"

# Unrouted nets
if {![design_is_routed -verbose]} {
    save_stage 5_2_route_failed
    error "nets are left unrouted"
}
report_design_area

save_stage 5_2_route
