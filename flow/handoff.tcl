# ----------------------------------------------------------------------------
# handoff.tcl : abstract, parasitics and timing views of the block
# ----------------------------------------------------------------------------

source flow/corners.tcl

set view     $::env(VIEW)
set handoff  [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "[file dirname $build]/handoff"}]
set database [expr {[info exists ::env(HANDOFF_DATABASE)] ? $::env(HANDOFF_DATABASE) : "$build/6_final.odb"}]
set stem     [expr {[info exists ::env(HANDOFF_STEM)] ? $::env(HANDOFF_STEM) : $design}]
set tags     {slow ss fast ff}
file mkdir $handoff

# One view per run
switch $view {
    lef {
        read_corner_views slow
        read_db $database
        write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    }

    spef {
        # One extraction is written for both corners, because the kit has
        # one set of extraction rules and sign-off uses it at both.
        read_corner_views slow
        read_db $database
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        dict for {corner tag} $tags {
            write_spef $handoff/${stem}_$tag.spef
        }
    }

    lib {
        # Only one corner is loaded, because with both loaded the fast view
        # takes the slow clock-to-output delays.
        set corner $::env(CORNER)
        set tag    [dict get $tags $corner]
        read_corner_views $corner
        read_db $database
        load_parasitics spef:$handoff/${stem}_CORNER.spef

        # The constraints are read from a copy without set_driving_cell. The
        # timing model counts the driving cell of each input, the clock port
        # included, into each arc, and set_drive does not remove it.
        set channel [open constraints/func.sdc]
        set constraints [read $channel]
        close $channel
        set channel [file tempfile view_sdc func.sdc]
        puts $channel [regsub -all -line {^\s*set_driving_cell\M} $constraints "# &"]
        close $channel
        set ::clock_tree_built 1
        read_sdc $view_sdc
        file delete $view_sdc

        # Source latency is left to the chip.
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ${design}_$tag $handoff/${design}_$tag.lib
    }

    timing {
        # Final timing of one mode
        set mode $::env(MODE)
        set ::clock_tree_built 1
        read_backend_stage $database $mode spef:$handoff/${stem}_CORNER.spef
        report_stage 6_final_$mode
    }

    default {
        error "unknown view $view"
    }
}
