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

switch $view {
    lef {
        read_corner_views slow
        read_db $database
        write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    }

    spef {
        # The kit has one set of extraction rules, which sign-off also uses
        # at both corners, so one extraction serves both files.
        read_corner_views slow
        read_db $database
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        dict for {corner tag} $tags {
            write_spef $handoff/${stem}_$tag.spef
        }
    }

    lib {
        # One corner a session: with both loaded, the fast view takes the
        # slow clock-to-output delays.
        set corner $::env(CORNER)
        set tag    [dict get $tags $corner]
        set ::clock_tree_built 1
        read_backend_stage $database func spef:$handoff/${stem}_$tag.spef $corner

        # The model counts the SDC's port driver into every arc, so the ports
        # are driven ideally here, and the source latency stays the chip's.
        set_drive 0 [all_inputs]
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ${design}_$tag $handoff/${design}_$tag.lib
    }

    timing {
        # Final figures of one mode at both corners on the extracted wires.
        set mode $::env(MODE)
        set ::clock_tree_built 1
        read_backend_stage $database $mode spef:$handoff/${stem}_CORNER.spef
        report_stage 6_final_$mode
    }

    default {
        error "unknown view $view"
    }
}
