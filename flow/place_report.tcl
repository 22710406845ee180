# ----------------------------------------------------------------------------
# place_report.tcl : placed timing at the slow corner and flow checks
# ----------------------------------------------------------------------------

source flow/setup.tcl

set mode       [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set report_dir $build/reports
file mkdir $report_dir
set failures {}

read_stage 3_4_place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Query wrappers
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [sdc_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename sdc_$command $command
}
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

# ============================================================================
# Placed timing, ideal clocks
# ============================================================================

set timing_report $report_dir/place_timing_$mode.txt
report_checks -path_delay max -group_path_count 5 -format end > $timing_report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -format end >> $timing_report
report_tns >> $timing_report
report_wns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report

# Worst setup by clock
foreach clock {core_clk ring_clk} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock] 0]
    if {$path ne ""} {
        puts [format "worst setup slack %-8s %8.1f ps  at %s" $clock \
                  [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    }
}
puts [format "setup: worst %.1f ps, total %.1f ps; hold: worst %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] \
          [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
          [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ============================================================================
# Unconstrained endpoints and unclocked registers
# ============================================================================

# An endpoint needs a check in one mode only, since the SI pins of the first
# scan flops are timed in shift alone. The shift run therefore fails on
# endpoints that neither mode constrains.
set loose {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    lappend loose {*}[lrange $finding 1 end]
}
set listing [open $report_dir/unconstrained_$mode.txt w]
puts -nonewline $listing [join $loose "\n"]
close $listing
puts "$mode: [llength $loose] endpoints without a check"
if {$mode eq "shift"} {
    set other $report_dir/unconstrained_func.txt
    if {![file exists $other]} {
        lappend failures "no functional report: $other"
    } else {
        set channel [open $other r]
        set func_loose [dict create]
        foreach name [split [string trim [read $channel]] "\n"] {
            dict set func_loose $name 1
        }
        close $channel
        foreach name $loose {
            if {[dict exists $func_loose $name]} {
                lappend failures "unconstrained endpoint: $name"
            }
        }
    }
}
# Unclocked registers
foreach finding [sta::check_timing_cmd 0 0 0 1 0 0 0] {
    foreach name [lrange $finding 1 end] {
        lappend failures "register without clock: $name"
    }
}

# ============================================================================
# Macros and supplies
# ============================================================================

# Physical checks, functional run only
if {$mode eq "func"} {
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend failures "macro [$inst getName] is not fixed"
            }
            if {[$inst getOrient] ni {R0 MY}} {
                lappend failures "macro [$inst getName] is turned [$inst getOrient]"
            }
            if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                lappend failures "macro [$inst getName] leaves the core"
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    # Placement and supply grid
    if {[catch {check_placement} message]} {
        lappend failures "illegal placement: $message"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend failures "supply $net: $message"
        }
    }
}

# ============================================================================
# Verdict
# ============================================================================

puts "$mode timing report: $timing_report"
foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "$mode placement checks: [llength $failures] failures"
    exit 1
}
puts "$mode placement checks: passed"
