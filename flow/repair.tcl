# ----------------------------------------------------------------------------
# repair.tcl : timing repair on the built clock tree
# ----------------------------------------------------------------------------

source flow/corners.tcl

set mode          [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
# The setup margin matches global_route.tcl, so that repair there starts
# from a tree that already holds it.
set setup_margin  20
set hold_margin   15
set tns_share     30
set slew_margin   10
set cap_margin    10

# Scan shift paths (QN to SI) and the scan_en paths are timed in the shift
# mode alone, so a second run repairs their hold on the functional result.
switch $mode {
    func    { set input 4_1_cts;         set output 4_2_repair_func }
    shift   { set input 4_2_repair_func; set output 4_2_repair }
    default { error "unknown mode $mode" }
}

# The SDC is read on the built tree, so that port budgets count from the
# mean clock arrival of the registers.
set ::clock_tree_built 1
read_backend_stage $input $mode
set_dont_use $dont_use
report_stage ${output}_before

# ============================================================================
# Electrical and setup repair
# ============================================================================

# The functional SDC holds scan_en by case analysis, which hides its fanout
# of over 13,000 SE pins from repair. The shift SDC leaves it free, so the
# shift run buffers it and repairs the hold of its paths.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
if {$mode eq "func"} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_share -verbose
}

# ============================================================================
# Hold repair
# ============================================================================

# Hold repair with delay cells
if {$mode eq "shift"} {
    leave_functional_hold
}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $delay_cells

# ============================================================================
# Legal placement
# ============================================================================

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Stage figures
estimate_parasitics -placement
report_stage $output

save_stage $output
