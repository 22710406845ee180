# ----------------------------------------------------------------------------
# correlate_parasitics.tcl : worst endpoints at global and detailed route
# ----------------------------------------------------------------------------

# The routed side must run first, because the global side times the
# endpoints that it lists (ENDS).

source flow/corners.tcl

set side      $::env(SIDE)
set stage     $::env(STAGE)
set out       $::env(OUT)
set count     [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 200}]

# Routed or global-route parasitics
set ::clock_tree_built 1
switch $side {
    routed { read_backend_stage $stage func spef:$build/${stage}_CORNER.spef slow }
    global {
        read_corner_views slow
        read_db $build/$stage.odb
        if {![grt::have_routes]} {
            error "$stage holds no global routes"
        }
        source $platform/setRC.tcl
        set_wire_rc -clock -layer $clock_layer
        estimate_parasitics -global_routing
        read_sdc constraints/func.sdc
        estimate_parasitics -global_routing
    }
    default { error "unknown side $side" }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Endpoint list
# ============================================================================

if {$side eq "routed"} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                          -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [get_full_name [get_property $path_end endpoint]]
    }
} else {
    set channel [open $::env(ENDS) r]
    set ends [split [string trim [read $channel]] "\n"]
    close $channel
}

# ============================================================================
# Wire length by layer
# ============================================================================

# Length on one layer
proc length_on {lengths layer} {
    return [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
}

# Routed length by layer
proc routed_lengths {net} {
    global dbu
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set layer [[$decoder getLayer] getName]
                set length [expr {(abs([lindex $point 0] - [lindex $last 0])
                                   + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
                dict set lengths $layer [expr {[length_on $lengths $layer] + $length}]
            }
            set last $point
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    return $lengths
}

# Guide length by layer
proc guide_lengths {net} {
    global dbu
    set lengths {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
        dict set lengths $layer [expr {[length_on $lengths $layer] + $length}]
    }
    return $lengths
}

# Net capacitance in fF
proc net_cap {net} {
    utl::teeStringBegin
    report_net -digits 4 [get_full_name $net]
    set text [utl::teeStringEnd]
    set wire  [expr {[regexp {Wire capacitance:\s*([-0-9.e]+)} $text -> value] ? $value : "?"}]
    set total [expr {[regexp {Total capacitance:\s*([-0-9.e]+)} $text -> value] ? $value : "?"}]
    return "$wire\t$total"
}

# ============================================================================
# Paths and nets
# ============================================================================

# Output tables
set path_file [open $out.paths.tsv w]
set net_file  [open $out.nets.tsv w]
if {$side eq "routed"} {
    set end_file [open $out.ends.txt w]
    puts $end_file [join $ends "\n"]
    close $end_file
}
# Wire and cell delay by path
set seen [dict create]
set rank 0
foreach end $ends {
    incr rank
    set target [get_pins -quiet $end]
    if {$target eq ""} {
        set target [get_ports $end]
    }
    set path_end [lindex [find_timing_paths -to $target -path_delay max] 0]
    if {$path_end eq ""} {
        puts $path_file [join [list $rank $end none none none] "\t"]
        continue
    }
    set slack   [expr {[get_property $path_end slack]}]
    set points  [get_property $path_end points]
    set wire_ps 0.0
    set cell_ps 0.0
    set previous ""
    foreach point $points {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous last_pin last_arrival
            set step [expr {($arrival - $last_arrival)}]
            if {[get_property $pin direction] eq "input"} {
                set wire_ps [expr {$wire_ps + $step}]
                set net [get_nets -of_objects $pin]
                set name [get_full_name $net]
                if {![dict exists $seen $name]} {
                    dict set seen $name 1
                    set db_net [sta::sta_to_db_net $net]
                    set lengths [expr {$side eq "routed" ? [routed_lengths $db_net] : [guide_lengths $db_net]}]
                    set total 0.0
                    foreach {layer length} $lengths { set total [expr {$total + $length}] }
                    puts $net_file [join [list $name [format %.2f $total] [net_cap $net] $lengths] "\t"]
                }
            } else {
                set cell_ps [expr {$cell_ps + $step}]
            }
        }
        set previous [list $pin $arrival]
    }
    puts $path_file [join [list $rank $end [format %.1f $slack] [format %.1f $wire_ps] \
                               [format %.1f $cell_ps]] "\t"]
}
close $path_file
close $net_file
puts "wrote $out.paths.tsv and $out.nets.tsv"
