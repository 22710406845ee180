# ----------------------------------------------------------------------------
# check_port_skew.tcl : port registers against the mean clock arrival
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

# Sign-off allows ASAP7 port registers 5% of the period or 30 ps from the
# mean arrival. The smaller of the two is held here.
set period_share 0.05
set limit_ps     30.0
set mode         $::env(CHECK_MODE)
set corner       $::env(CHECK_CORNER)
set parasitics   [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "spef:build/handoff/raglan_einj_CORNER.spef"}]
set name         port_skew_${mode}_$corner

start_check $name
set ::clock_tree_built 1
read_backend_stage $check_database $mode $parasitics $corner
apply_check_edit

# OpenSTA passes no clock edge through a clock gate whose enable is held at
# 1, which would leave the gated registers out of the shift mode's mean. The
# test controls are freed here, and their own paths are left out below.
set test_controls [get_ports {scan_en test_mode}]
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
set control_names [lmap port $test_controls {get_full_name $port}]
set inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] ni $control_names ? $port : [continue]}
}]

# Clock pin of the register that a data pin belongs to.
proc register_clock_pin {pin} {
    set clock_pins [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"]
    return [lindex $clock_pins 0]
}

# Register clock pins at the far end of every constrained port path.
set registers [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock_pin [register_clock_pin [get_property $path endpoint]]
    if {$clock_pin ne ""} {
        dict set registers [get_full_name $clock_pin] $clock_pin
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} continue
    set clock_pin [register_clock_pin $start]
    if {$clock_pin ne ""} {
        dict set registers [get_full_name $clock_pin] $clock_pin
    }
}
note "$mode mode, $corner corner: [dict size $registers] registers on port paths"

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lassign [::clock_arrival::measure $clock_name] measured pins means
    if {![dict size $means]} {
        fail "$clock_name has no propagated arrival"
        continue
    }
    set mean [lindex [dict values $means] 0]
    set period [get_property $clock period]
    set limit [expr {min($period_share * $period, $limit_ps)}]
    set count 0
    set worst 0.0
    set worst_pin ""
    dict for {pin_name pin} $registers {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $clock_name]} continue
        set offset [expr {([lindex [dict get $arrivals $clock_name] 1] - $mean) * 1e12}]
        incr count
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin $pin_name
        }
    }
    note [format "%-8s mean insertion %6.1f ps over %d registers; %d port registers, worst %+6.1f ps at %s (limit %.0f ps)" \
              $clock_name [expr {$mean * 1e12}] [dict size $pins] $count $worst $worst_pin $limit]
    if {abs($worst) > $limit} {
        fail [format "%s port register %s is %+.1f ps from the mean" $clock_name $worst_pin $worst]
    }
}

finish_check $name
