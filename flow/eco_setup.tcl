# ----------------------------------------------------------------------------
# eco_setup.tcl : last setup round at SS after the hold round
# ----------------------------------------------------------------------------

source flow/corners.tcl

# The closing round times setup before its route, and the hold round does
# not time it at all. On r14 those two routes took setup at SS from +14.9 ps
# to -10.9 ps on three lane-lock check_pass paths. This round loads SS and
# FF with the functional SDC, repairs setup to 10 ps when the worst slack is
# under a 5 ps guard, and then repairs hold to 10 ps under the same guard.
set mode          $::env(MODE)
set setup_guard   5e-12
set setup_margin  10
set hold_guard    5e-12
set hold_margin   10
set input         5_4_eco_hold
set output        5_5_eco_setup

set ::clock_tree_built 1
read_backend_stage $input $mode spef:$build/${input}_CORNER.spef
set_dont_use $dont_use
set block [ord::get_db_block]
report_stage ${output}_before

# ============================================================================
# Setup repair
# ============================================================================

# Signatures before repair
set before [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
    }
    dict set before [$net getName] [lsort $pins]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Repair below the guard
set worst [sta::worst_slack_cmd max]
puts [format "worst setup: %.1f ps" [expr {$worst * 1e12}]]
if {$worst < $setup_guard} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}

# Hold kept above the guard of eco_hold.tcl. On r14 the threshold swaps
# took one lane-lock hold path at FF to -0.08 ps in sign-off, where the
# flow read it just above zero.
set worst_hold [sta::worst_slack_cmd min]
puts [format "worst hold after the setup repair: %.1f ps" [expr {$worst_hold * 1e12}]]
if {$worst_hold < $hold_guard} {
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin -verbose
    set_dont_use $delay_cells
}

# ============================================================================
# Legal placement of new cells
# ============================================================================

# New cells keep a site clear on both sides, as in eco.tcl (DRT-1231 beside
# scan flops).
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } elseif {![dict exists $masters $name]} {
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
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [lsort $pins]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "nets rerouted by the setup round: $changed"

# Unchanged marker
set marker $build/${output}_unchanged
file delete $marker
if {$changed == 0} {
    close [open $marker w]
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_${output}.rpt
save_stage ${output}_grt
