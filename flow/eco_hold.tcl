# ----------------------------------------------------------------------------
# eco_hold.tcl : last hold round at FF alone
# ----------------------------------------------------------------------------

source flow/corners.tcl

# This round loads FF alone and repairs hold to 10 ps when the worst slack
# is under a 5 ps guard. Sign-off picks its port reference register on a
# separate extraction, one corner a session. On r11 that register arrived
# 4.0 ps earlier at FF than the one the flow picks, so sign-off read the hold
# of scan_in[0] at -1.4 ps where the flow, with FF alone, read +2.7 ps.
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
puts "nets rerouted by the hold round: $changed"

# Unchanged marker
set marker $build/${output}_unchanged
file delete $marker
if {$changed == 0} {
    close [open $marker w]
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_${output}.rpt
save_stage ${output}_grt
