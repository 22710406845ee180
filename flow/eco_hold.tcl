# ----------------------------------------------------------------------------
# eco_hold.tcl : last hold round at FF alone, as sign-off times it
# ----------------------------------------------------------------------------

source flow/corners.tcl

# Sign-off times one corner a session, so the register that at_mean_arrival
# takes as the port reference at FF is the one nearest the FF mean. With
# both corners loaded the earlier rounds take another one, and r11's
# sign-off read the hold of scan_in[0] 4.2 ps worse than they did (-1.4 ps
# against +2.8 ps in the shift mode). This round loads FF alone.
set mode        $::env(MODE)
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

set misses [sta::endpoint_violation_count min]
puts "hold misses at FF alone: $misses"
if {$misses > 0} {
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
