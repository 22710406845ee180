#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# unit_cells.tcl : cells per unit from the synthesis statistics
# ----------------------------------------------------------------------------

set root   [file dirname [file dirname [file normalize [info script]]]]
set report [file join $root build flow reports synth_stat.txt]
if {[llength $argv] > 0} {
    set report [lindex $argv 0]
}
set units {lane_lock deskew_pair deskew_ctrl lane_reorder codeword_tracker
           event_engine symbol_steer reg_bank ring_node}

set channel [open $report r]
set lines [split [read $channel] "\n"]
close $channel

# ============================================================================
# Cell types and threshold voltages
# ============================================================================

set flavour_count [dict create L 0 R 0 SL 0 other 0]
set flops 0
set in_module 0
foreach line $lines {
    if {[regexp {^=== (.*) ===$} $line -> name]} {
        set in_module [expr {$name ne "design hierarchy"}]
        continue
    }
    if {$in_module && [regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(L|R|SL))$} $line -> count cell flavour]} {
        dict incr flavour_count $flavour $count
        if {[regexp {^(DFF|SDF)} $cell]} {
            incr flops $count
        }
    } elseif {$in_module && [regexp {^\s+(\d+)\s+\S+\s+(fake\S+)$} $line -> count cell]} {
        dict incr flavour_count other $count
    }
}

# ============================================================================
# Units, from the hierarchy that counts submodules
# ============================================================================

set unit_cells [dict create]
set unit_copies [dict create]
foreach unit $units {
    dict set unit_cells $unit 0
    dict set unit_copies $unit 0
}
# The statistics list the cells of each module indented under its parent.
# The cells of a module go to the nearest unit at or above it, so that a
# unit inside another (the tracker inside the event engine) is counted
# separately.
set total 0
set in_hierarchy 0
set ancestors {}
foreach line $lines {
    if {[regexp {^=== design hierarchy ===$} $line]} {
        set in_hierarchy 1
        continue
    }
    if {!$in_hierarchy} continue
    if {[regexp {^\s+\d+\s+-\s+wires$} $line]} break
    if {![regexp {^\s*(\d+)\s+\S+ ( *)(\S+)$} $line -> count indent module]} continue
    if {$module eq "raglan_einj"} {
        set total $count
        continue
    }
    # A module name may carry the instance path after a '$'.
    set depth [expr {([string length $indent] + 1) / 2}]
    set base  [lindex [split $module {$}] 0]
    while {[llength $ancestors] && [lindex $ancestors end 0] >= $depth} {
        set ancestors [lrange $ancestors 0 end-1]
    }
    set owner [expr {$base in $units ? $base : [lindex $ancestors end 1]}]
    if {$base in $units} {
        dict incr unit_copies $base
    }
    if {$owner ne ""} {
        dict incr unit_cells $owner $count
    }
    lappend ancestors [list $depth $owner]
}

# Table by unit
puts [format "%-18s %7s %9s" unit copies cells]
set counted 0
foreach unit $units {
    puts [format "%-18s %7d %9d" $unit [dict get $unit_copies $unit] [dict get $unit_cells $unit]]
    incr counted [dict get $unit_cells $unit]
}
puts [format "%-18s %7s %9d" "top and wrappers" "" [expr {$total - $counted}]]
puts [format "%-18s %7s %9d" total "" $total]
puts ""
# Flops and threshold shares
set cells [expr {[dict get $flavour_count L] + [dict get $flavour_count R] + [dict get $flavour_count SL]}]
puts [format "flops %d, macros %d" $flops [dict get $flavour_count other]]
foreach flavour {L R SL} {
    set count [dict get $flavour_count $flavour]
    puts [format "%-4s %7d cells %5.1f%%" ${flavour}VT $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
