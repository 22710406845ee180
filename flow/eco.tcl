# ----------------------------------------------------------------------------
# eco.tcl : last slew, setup and hold fixes on the routed block
# ----------------------------------------------------------------------------

source flow/corners.tcl

set mode         [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set tns_share    100

# A wide slew margin here buffered over a hundred nets that then had no
# extracted parasitics, and hold repair, timed on wire-load estimates for
# them, left scan hold misses of up to 20 ps after rerouting. The margins
# only clear the last few slew misses, and hold keeps 20 ps in hand.
set slew_margin  3
set cap_margin   3
set hold_margin  [expr {$mode eq "func" ? 20 : 15}]

# The functional round repairs slew, setup and hold. The shift round then
# repairs the hold of the scan paths, which only the shift SDC times, on a
# fresh extraction of the functional result.
switch $mode {
    func    { set input 5_2_route;    set output 5_3_eco_func }
    shift   { set input 5_3_eco_func; set output 5_3_eco }
    default { error "unknown mode $mode" }
}

# Parasitics come from an extraction of the routed database in a session
# of its own, since extraction drops the router's patches.
set ::clock_tree_built 1
read_backend_stage $input $mode spef:$build/${input}_CORNER.spef
set_dont_use $dont_use
set block [ord::get_db_block]
report_stage ${output}_before

# Each net's pins, with their cells' masters and places.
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

set before  [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

if {$mode eq "func"} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
    repair_timing -setup -repair_tns $tns_share -verbose
}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $delay_cells

# Only new and resized cells move in legalisation.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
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
# Reroute what changed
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
global_route -end_incremental -congestion_report_file $report_dir/congestion_${output}.rpt
if {$changed} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route \
        -output_drc           $report_dir/drc_${output}.rpt \
        -verbose              1
}
if {![design_is_routed]} {
    save_stage ${output}_failed
    error "nets are left unrouted after the ECO"
}

save_stage $output
