# ----------------------------------------------------------------------------
# eco.tcl : slew, setup and hold repair on the routed block
# ----------------------------------------------------------------------------

source flow/corners.tcl

set mode         [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set tns_share    100

# The slew and capacitance margins only clear the last few misses, and hold
# keeps up to 20 ps in hand. A wide slew margin buffered over a hundred nets that
# then had no extracted parasitics, and hold repair timed on estimates for
# them left scan hold misses of up to 20 ps after rerouting.
set slew_margin  3
set cap_margin   3
set setup_margin 0
set hold_margin  [dict get {func 20 shift 15 close 10} $mode]

# The shift round repairs the hold of the scan paths and the scan_en paths,
# which only the shift SDC times, on an extraction of the functional round.
# A closing functional round follows, with setup margin for the wires of new
# cells, because a full reroute after the first round moved setup by about
# 30 ps.
switch $mode {
    func    { set input 5_2_route;     set output 5_3_eco_func;  set sdc func }
    shift   { set input 5_3_eco_func;  set output 5_3_eco_shift; set sdc shift }
    close   { set input 5_3_eco_shift; set output 5_3_eco;       set sdc func; set setup_margin 10 }
    default { error "unknown mode $mode" }
}

# Parasitics are extracted in a separate session, because extraction drops
# the router's patches.
set ::clock_tree_built 1
read_backend_stage $input $sdc spef:$build/${input}_CORNER.spef
set_dont_use $dont_use
set block [ord::get_db_block]
report_stage ${output}_before

# Net signatures
proc net_signatures {} {
    global block
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                              [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# ============================================================================
# Repair on extracted parasitics
# ============================================================================

# Signatures and masters before repair
set before  [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Each repair runs only where sign-off would see a miss, so that a clean
# block passes a round unchanged and is not routed again.
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

if {$mode ne "shift"} {
    # The closing round releases test_mode and scan_en from case analysis
    # for the electrical repair only. The resizer skips nets under case
    # analysis, which left a slew that sign-off flags (362 ps on the
    # test_mode net to the reset synchronizers).
    set test_ports [get_ports {scan_en test_mode}]
    if {$mode eq "close"} {
        unset_case_analysis $test_ports
    }
    set misses [electrical_misses]
    puts "slew and capacitance misses: $misses"
    if {$misses > 0} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
    }
    if {$mode eq "close"} {
        set_case_analysis 0 $test_ports
    }
    set misses [sta::endpoint_violation_count max]
    puts "setup misses: $misses"
    if {$misses > 0} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_share -verbose
    }
}
# Hold repair with delay cells
if {$mode eq "shift"} {
    leave_functional_hold
}
set misses [sta::endpoint_violation_count min]
puts "hold misses: $misses"
if {$misses > 0} {
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin -verbose
    set_dont_use $delay_cells
}

# Legalisation of new and resized cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
# New cells keep a site clear on each side, because a buffer that abutted a
# scan flop left its SE pin without an access point (DRT-1231).
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        set_placement_padding -instances [$inst getName] -left 1 -right 1
    }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ============================================================================
# Global route of what changed
# ============================================================================

set changed 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "nets rerouted by the ECO: $changed"

# Marker for an unchanged round
set marker $build/${output}_unchanged
file delete $marker
if {$changed == 0} {
    close [open $marker w]
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_${output}.rpt

# Detailed routing runs in eco_route.tcl, so that a router error can be
# retried on a clean database.
save_stage ${output}_grt
