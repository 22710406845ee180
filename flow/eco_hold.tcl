# ----------------------------------------------------------------------------
# eco_hold.tcl : last hold round at FF alone, as sign-off times it
# ----------------------------------------------------------------------------

source flow/corners.tcl

# Sign-off refers each port's budget to the register nearest the mean clock
# arrival, picked on its own extraction, one corner a session. On r11 its
# reference at FF arrived 4.0 ps earlier than the one the flow picks, so it
# read the hold of scan_in[0] at -1.4 ps where the flow, with FF alone,
# read +2.7 ps. This round loads FF alone and repairs hold to 10 ps wherever
# the worst slack is under a 5 ps guard for that difference.
set mode        $::env(MODE)
set hold_guard  5e-12
set hold_margin 10
set input       5_3_eco
set output      5_4_eco_hold

set ::clock_tree_built 1
read_backend_stage $input $mode spef:$build/${input}_CORNER.spef fast
set_dont_use $dont_use
set block [ord::get_db_block]
report_stage ${output}_before

# ============================================================================
# Hold repair
# ============================================================================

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

set worst [sta::worst_slack_scene [lindex [get_scenes] 0] min]
puts [format "worst hold at FF alone: %.1f ps" [expr {$worst * 1e12}]]
if {$worst < $hold_guard} {
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin -verbose
    set_dont_use $delay_cells
}

# ============================================================================
# Legal placement of new cells
# ============================================================================

# As in eco.tcl, only new and resized cells move, and each new one keeps a
# site clear on both sides (DRT-1231 beside scan flops).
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
puts "nets rerouted by the hold round: $changed"

set marker $build/${output}_unchanged
file delete $marker
if {$changed == 0} {
    close [open $marker w]
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_${output}.rpt
save_stage ${output}_grt
