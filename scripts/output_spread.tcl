# ----------------------------------------------------------------------------
# output_spread.tcl : early and late output arrivals at FF
# ----------------------------------------------------------------------------

source flow/corners.tcl

set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "[file dirname $build]/handoff"}]

# Routed block at FF alone
set ::clock_tree_built 1
read_backend_stage 6_final func spef:$handoff/${design}_CORNER.spef fast

# Arrivals by port
set ports [get_ports {out_data* out_valid*}]
if {![llength $ports]} {
    error "no lane output port found"
}

# A search frees the paths of the one before it, so each side is read out
# before the next.
proc arrivals {ports side} {
    set found {}
    foreach path_end [find_timing_paths -to $ports -path_delay $side \
                          -group_path_count [llength $ports] -endpoint_path_count 1] {
        set name [get_full_name [get_property $path_end endpoint]]
        dict set found $name [expr {[$path_end data_arrival_time] * 1e12}]
    }
    return $found
}
set late  [arrivals $ports max]
set early [arrivals $ports min]

set spreads {}
foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $late $name] || ![dict exists $early $name]} {
        error "$name has no timed path"
    }
    set late_time  [dict get $late $name]
    set early_time [dict get $early $name]
    lappend spreads [list $name $early_time $late_time [expr {$late_time - $early_time}]]
}

# Summary
set spreads [lsort -real -decreasing -index 3 $spreads]
set late_times  [lmap entry $spreads {lindex $entry 2}]
set early_times [lmap entry $spreads {lindex $entry 1}]
puts [format "lane outputs at FF: %d ports" [llength $spreads]]
puts [format "late arrival  %.1f to %.1f ps" [tcl::mathfunc::min {*}$late_times] [tcl::mathfunc::max {*}$late_times]]
puts [format "early arrival %.1f to %.1f ps" [tcl::mathfunc::min {*}$early_times] [tcl::mathfunc::max {*}$early_times]]
puts "largest spread between the late and the early arrival of one port"
foreach entry [lrange $spreads 0 9] {
    lassign $entry name early_time late_time spread
    puts [format "  %-20s early %6.1f  late %6.1f  spread %5.1f ps" $name $early_time $late_time $spread]
}
