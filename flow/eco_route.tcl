# ----------------------------------------------------------------------------
# eco_route.tcl : detailed routing of an ECO round
# ----------------------------------------------------------------------------

source flow/corners.tcl

set stem       $::env(ECO_STAGE)
set route_all  [expr {[info exists ::env(ROUTE_ALL)] && $::env(ROUTE_ALL)}]
set retry_file $build/${stem}_retry.txt

read_corner_views
read_db $build/${stem}_grt.odb
set block [ord::get_db_block]

# Unchanged round
if {[file exists $build/${stem}_unchanged]} {
    puts "the ECO round changed no net, so the routed wires stand"
    save_stage $stem
    exit 0
}

# Signal wire removal
proc destroy_wire {net} {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ============================================================================
# Nets released after DRT-1231
# ============================================================================

# The nets of a cell named by DRT-1231 in an earlier attempt, and of the
# cells beside it in its row, are routed again. ROUTE_ALL releases all
# signal nets.
if {$route_all} {
    foreach net [$block getNets] {
        destroy_wire $net
    }
    puts "every signal wire destroyed; the whole block is routed on its guides"
} elseif {[file exists $retry_file]} {
    set channel [open $retry_file]
    set names [lsort -unique [split [string trim [read $channel]] "\n"]]
    close $channel
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "$retry_file names $name, which the database lacks"
        }
        set box [$inst getBBox]
        set cells [list $inst]
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box yMin] == [$box yMin]
                && [$other_box xMax] >= [$box xMin] && [$other_box xMin] <= [$box xMax]} {
                lappend cells $other
            }
        }
        foreach cell $cells {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    destroy_wire $net
                }
            }
        }
        puts "released for $name: nets of [llength $cells] cells"
    }
}

# ============================================================================
# Detailed route
# ============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -output_drc $report_dir/drc_${stem}.rpt \
        -verbose    1
} message]
set log [utl::teeStringEnd]

# Cells for the next attempt
if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[string first DRT-1231 $message] < 0 || [llength $pins] == 0} {
        error "detailed_route failed: $message"
    }
    set channel [open $retry_file a]
    foreach {- pin} $pins {
        puts "DRT-1231 at $pin"
        puts $channel [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    close $channel
    exit 3
}

# Routing violations
set violations [drt::detailed_route_num_drvs]
puts "routing violations after the ECO: $violations"
if {$violations > 0 || ![design_is_routed]} {
    save_stage ${stem}_failed
    error "the ECO route left $violations violations or unrouted nets"
}
save_stage $stem
