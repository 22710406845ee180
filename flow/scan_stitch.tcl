# ----------------------------------------------------------------------------
# scan_stitch.tcl : sixteen scan chains ordered by placement
# ----------------------------------------------------------------------------

source flow/setup.tcl

set core_chains  15
set ring_chain   15
set gate_master  AND2x2_ASAP7_75t_L
set trace_depth  4

read_stage 3_2_global
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Scan flops by clock
# ============================================================================

set clock_of [dict create]
set flops    [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    dict set clock_of [$inst getName] $clock
    if {![string match SDF* [$master getName]]} continue
    if {![dict exists $flops $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ============================================================================
# First stages of synchronizers
# ============================================================================

# No chain may end on the first stage of a synchronizer, since its output
# would then reach a port. Such a stage is a flop whose D input is reached
# from a flop of the other clock through a few gates at most.
proc is_first_stage {inst} {
    global clock_of trace_depth
    set own [dict get $clock_of [$inst getName]]
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < $trace_depth && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            set name [$source getName]
            if {[dict exists $clock_of $name]} {
                if {[dict get $clock_of $name] ne $own} {
                    return 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

# ============================================================================
# Chain order
# ============================================================================

# The flops of a clock are cut into strips of equal count from west to east.
# Each chain runs north through the west half of its strip and back south
# through the east half, so that it starts and ends near the scan ports on
# the south edge.
proc order_chains {entries count} {
    set entries [lsort -real -index 1 $entries]
    set total   [llength $entries]
    set chains  {}
    set start   0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size  [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        set strip [lrange $entries $start [expr {$start + $size - 1}]]
        set half  [expr {($size + 1) / 2}]
        set north [lsort -real -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set south [lsort -real -decreasing -index 2 [lrange $strip $half end]]
        lappend chains [lmap entry [concat $north $south] {lindex $entry 0}]
        incr start $size
    }
    return $chains
}

# Chain end off synchronizers
proc safe_end {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $chain $index]]} {
            set inst [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $inst]]
        }
    }
    error "every flop of a chain is a synchronizer's first stage"
}

# Core and ring chains
set chains [order_chains [dict get $flops core_clk] $core_chains]
lappend chains {*}[order_chains [dict get $flops ring_clk] 1]
set chains [lmap chain $chains {safe_end $chain}]

# ============================================================================
# Stitching
# ============================================================================

# Net of a port
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Net of an output pin
proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Each scan output is the last QN of its chain ANDed with test_mode, so that
# it is held low in the functional mode. The constant that drove the port
# before is removed with its cell when nothing else uses it.
proc drive_scan_out {chain last} {
    global db block gate_master
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
            foreach iterm [$old getITerms] {
                set cell [$iterm getInst]
                if {[[$cell getMaster] getName] ne $gate_master} {
                    odb::dbInst_destroy $cell
                }
            }
            odb::dbNet_destroy $old
        }
    }
    set gate [odb::dbInst_create $block [$db findMaster $gate_master] "scan_out_gate_$chain"]
    set net  [odb::dbNet_create $block "scan_out_$chain"]
    [$gate findITerm A] connect [port_net test_mode]
    [$gate findITerm B] connect $last
    [$gate findITerm Y] connect $net
    $bterm connect $net

    set box [[lindex [$bterm getBPins] 0] getBBox]
    $gate setLocation [$box xMin] [expr {[$box yMax] + $::dbu}]
    $gate setPlacementStatus PLACED
}

# Stitching and chain list
set listing [open $build/scan_chains.txt w]
set chain 0
foreach order $chains {
    set clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        puts $listing "$chain $clock [$inst getName]"
    }
    drive_scan_out $chain $previous
    puts [format "chain %2d on %-8s %5d flops, ends at %s" $chain $clock [llength $order] [[lindex $order end] getName]]
    incr chain
}
close $listing

global_connect

save_stage 3_3_stitched
