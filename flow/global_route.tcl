# ----------------------------------------------------------------------------
# global_route.tcl : global routing on M2 to M7 and repair
# ----------------------------------------------------------------------------

source flow/corners.tcl

set signal_layers  M2-M7
set clock_layers   M4-M7
# On r07 detailed routing took 22.6 ps of setup slack on average from the
# worst 200 endpoints and 16.6 ps of hold at FF, when the layer capacitances
# of the estimate were wrong by up to 31%. With the capacitances corrected in
# the platform, these margins cover the rest.
set setup_margin   20
set hold_margin    25
set tns_share      30
set slew_margin    10
set cap_margin     10

# Tracks held back per layer
set adjustments {
    M2  0.50
    M3  0.30
    M4  0.20
    M5  0.20
    M6  0.10
    M7  0.10
}

set ::clock_tree_built 1
read_backend_stage 4_2_repair func
set_dont_use $dont_use

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Failed route saved
if {[catch {global_route -congestion_report_file $report_dir/congestion_5_1.rpt -verbose} message]} {
    save_stage 5_1_grt_failed
    error "global route failed: $message"
}

estimate_parasitics -global_routing
report_stage 5_1_grt_before

# ============================================================================
# Repair on routed parasitics
# ============================================================================

# Electrical repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_5_1_design.rpt

# Setup and hold repair
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_share -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_5_1_timing.rpt

# ============================================================================
# Figures
# ============================================================================

global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt

save_stage 5_1_grt
