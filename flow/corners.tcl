# ----------------------------------------------------------------------------
# corners.tcl : slow and fast views and stage reports
# ----------------------------------------------------------------------------

source flow/setup.tcl

# Corners and cell restrictions
set corners      {slow SS fast FF}
set clock_layer  M5
set report_dir   $build/reports
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set delay_cells  {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
file mkdir $report_dir

# ============================================================================
# Views at both corners
# ============================================================================

# The typical macro view is loaded at both corners, since the kit has no
# other. The SDC derates it by 10%.
proc read_corner_views {{only {}}} {
    global platform flavours macro_names corners
    set loaded [expr {[llength $only] ? [dict filter $corners key {*}$only] : $corners}]
    # Technology, cells and macros
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_names {
        read_lef $platform/lef/$macro.lef
    }

    # Liberty by corner
    source $platform/liberty_suppressions.tcl
    suppress_message STA 1111
    suppress_message STA 1140
    define_corners {*}[dict keys $loaded]
    dict for {corner tag} $loaded {
        foreach flavour $flavours {
            set vt ${flavour}VT
            foreach part [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                              OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                              SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$part
            }
        }
        foreach macro $macro_names {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }
}

# ============================================================================
# Stage input by mode
# ============================================================================

# Parasitics are estimated before the SDC is read, so that at_mean_arrival
# picks the port reference register on real wire loads, and again after it,
# when the clock nets take the RC of the clock layer. The caller sets
# ::clock_tree_built for the SDC.
proc read_backend_stage {name mode {parasitics placement} {only {}}} {
    global build platform clock_layer
    read_corner_views $only
    read_db [expr {[file exists $name] ? $name : "$build/$name.odb"}]

    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_layer
    load_parasitics $parasitics
    read_sdc constraints/$mode.sdc
    load_parasitics $parasitics
}

# Parasitics by source
proc load_parasitics {source} {
    global build
    switch -glob $source {
        placement      { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        spef:*         {
            # CORNER replaced by ss or ff
            foreach corner [get_scenes] {
                set tag [string tolower [dict get $::corners $corner]]
                read_spef -corner $corner [string map [list CORNER $tag] [string range $source 5 end]]
            }
        }
        default        { error "unknown parasitics source $source" }
    }
}

# ============================================================================
# Stage figures
# ============================================================================

# Slack in ps, or none
proc ps {seconds} {
    if {abs($seconds) > 1e-6} {
        return "none"
    }
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Total negative slack of a scene
proc total_negative {corner side} {
    if {[catch {sta::total_negative_slack_scene_cmd $corner $side} total]} {
        set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
    }
    return $total
}

# Functional hold endpoints in the shift mode
proc leave_functional_hold {} {
    # The shift SDC's 10 ns period hides functional setup from the resizer,
    # while D and macro pins see the same clocks and delays in both modes.
    # Their hold is left to the functional rounds, which keep setup at 1 GHz.
    set registers [all_registers -cells]
    set pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
    set macros [get_cells -filter "ref_name =~ fake*" *]
    foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
            lappend pins $pin
        }
    }
    set_false_path -hold -to $pins
    puts "functional hold endpoints left to the func rounds: [llength $pins]"
}

# Register clock arrivals
proc clock_arrivals {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set times {}
        dict for {pin by_corner} $pins {
            dict for {corner time} $by_corner {
                dict lappend times $corner $time
            }
        }
        dict for {corner values} $times {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set found $clock $corner [list [tcl::mathfunc::min {*}$values] $mean \
                                               [tcl::mathfunc::max {*}$values] [llength $values]]
        }
    }
    return $found
}

# Cell, area and SLVT figures
proc design_figures {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set name [$master getName]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* $name]} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_ASAP7_75t_SL $name]} {
                incr slvt
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [dict create cells $cells cell_area $cell_area slvt_pct [expr {100.0 * $slvt / $cells}] \
                utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
}

# Summary lines and reports
proc report_stage {label} {
    global report_dir
    set summary {}
    foreach corner [get_scenes] {
        lappend summary [format "%-8s %-5s setup WNS %8s ps TNS %12s ps   hold WNS %8s ps TNS %10s ps" \
            $label $corner \
            [ps [sta::worst_slack_scene $corner max]] [ps [total_negative $corner max]] \
            [ps [sta::worst_slack_scene $corner min]] [ps [total_negative $corner min]]]
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        dict for {clock by_corner} [clock_arrivals] {
            dict for {corner values} $by_corner {
                lassign $values low mean high count
                lappend summary [format "%-8s %-5s %-8s %5d registers, insertion %6.1f .. %6.1f ps (mean %6.1f), spread %5.1f ps" \
                    $label $corner $clock $count [expr {$low * 1e12}] [expr {$high * 1e12}] \
                    [expr {$mean * 1e12}] [expr {($high - $low) * 1e12}]]
            }
        }
    }
    set figures [design_figures]
    lappend summary [format "%-8s cells %d, cell area %.1f um2, utilization %.1f%%, SLVT %.1f%% of cells" \
        $label [dict get $figures cells] [dict get $figures cell_area] \
        [dict get $figures utilization_pct] [dict get $figures slvt_pct]]

    set path $report_dir/$label.txt
    set channel [open $path w]
    puts $channel [join $summary "\n"]
    close $channel
    foreach line $summary {
        puts $line
    }
    report_checks -path_delay max -group_path_count 5 -format end >> $path
    report_checks -path_delay min -group_path_count 5 -format end >> $path
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $path
    report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $path
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_clock_skew -setup >> $path
        report_clock_skew -hold >> $path
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}
