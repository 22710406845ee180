# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/setup.tcl

set aspect          1.25
set halo            2.0
set lanes           16
set chains          16
set ring_chain      15
set top_layer       M7
set m6_share_limit  [expr {1.0 / 6.0}]
set m7_share_limit  [expr {1.0 / 4.0}]
set database        [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build/3_4_place.odb"}]

read_views
read_db $database
set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Broken test case edit
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

# Failure count
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# Database units to um
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Outline and utilization
# ============================================================================

set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - $aspect) > 0.01 * $aspect} {
    fail [format "die is %.3f times as tall as wide, not %.2f" $ratio $aspect]
}

# Placed area
set placed_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {$placed_area / $core_area}]
# Utilization is only printed here, since repair and hold buffers add to it
# after placement. The floorplan figure is held by check_utilization.tcl.
puts [format "die %.3f x %.3f um, placed utilization %.1f%%" [um [$die dx]] [um [$die dy]] [expr {100 * $used}]]

# ============================================================================
# Macro orientation, grid and edges
# ============================================================================

set m4_pitch [[$tech findLayer M4] getPitchY]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is turned [$inst getOrient]"
    }
    if {[$box yMin] % $m4_pitch != 0 || [$box xMin] % $site_width != 0} {
        fail "macro $name is off the track grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is not fixed"
    }
    if {$master eq "fakeram_256x64" || $master eq "fakeram7_256x32"} {
        set to_north [expr {[$core yMax] - [$box yMax]}]
        set to_south [expr {[$box yMin] - [$core yMin]}]
        if {min($to_north, $to_south) > [expr {int($halo * $dbu)}]} {
            fail "macro $name is on neither the north nor the south edge"
        }
    }
}

# Row r from the north holds deskew pairs 2r and 2r+1, with the west stack
# mirrored so that its pins face east.
set deskew {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set indices [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]]
        lappend deskew [list [lindex $indices end] $inst]
    }
}
set deskew [lsort -integer -index 0 $deskew]
if {[llength $deskew] != 8} {
    fail "[llength $deskew] deskew register files, not 8"
} else {
    for {set row 0} {$row < 4} {incr row} {
        set west [lindex $deskew [expr {2 * $row}] 1]
        set east [lindex $deskew [expr {2 * $row + 1}] 1]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"
            || [[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
            fail "deskew row $row does not face its channel"
        }
        set north [lindex $deskew [expr {max(0, 2 * $row - 2)}] 1]
        if {$row > 0 && [[$west getBBox] yMax] >= [[$north getBBox] yMin]} {
            fail "deskew row $row is not south of row [expr {$row - 1}]"
        }
    }
}

# Cells inside macro halos
set halo_dbu [expr {int($halo * $dbu) - 1}]
set crowded 0
foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $halo_dbu}]
    set ly [expr {[$box yMin] - $halo_dbu}]
    set ux [expr {[$box xMax] + $halo_dbu}]
    set uy [expr {[$box yMax] + $halo_dbu}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $lx && [$cell_box xMin] < $ux && [$cell_box yMax] > $ly && [$cell_box yMin] < $uy} {
            if {[incr crowded] <= 5} {
                fail "[$cell getName] lies within $halo um of [$inst getName]"
            }
        }
    }
}

# ============================================================================
# Pin sides, bands and layers
# ============================================================================

# First pin box of a port
proc pin_of {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        return {}
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

# Die edge of a pin
proc side_of {pin} {
    global die
    lassign $pin lx ly ux uy
    if {$lx <= [$die xMin]} { return west }
    if {$ux >= [$die xMax]} { return east }
    if {$uy >= [$die yMax]} { return north }
    if {$ly <= [$die yMin]} { return south }
    return inside
}

# Lane, ring and south pins
set band [expr {double([$core dy]) / $lanes}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pin [pin_of $name]
    if {![llength $pin]} {
        fail "port $name has no pin"
        continue
    }
    lassign $pin lx ly ux uy layer
    set side [side_of $pin]
    set lane -1
    if {[regexp {^(in|out)_data\[(\d+)\]$} $name -> way bit]} {
        set lane [expr {$bit / 32}]
    } elseif {[regexp {^(in|out)_valid\[(\d+)\]$} $name -> way lane]} {
    }
    if {$lane >= 0} {
        set wanted [expr {$way eq "in" ? "west" : "east"}]
        set centre [expr {($ly + $uy) / 2.0}]
        set top [expr {[$core yMax] - $lane * $band}]
        if {$side ne $wanted} {
            fail "$name is on the $side edge, not $wanted"
        } elseif {$centre > $top || $centre < $top - $band} {
            fail "$name lies outside lane $lane's band"
        }
        if {$layer ni {M4 M6}} {
            fail "$name is on $layer, not M4 or M6"
        }
    } elseif {[string match ring_* $name]} {
        if {$side ne "north"} {
            fail "$name is on the $side edge, not north"
        }
    } elseif {$side ne "south"} {
        fail "$name is on the $side edge, not south"
    }
}

# ============================================================================
# Scan chain count and balance
# ============================================================================

# Chain loads through repair buffers
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDF* $master] && $pin eq "SI"} {
                    lappend found $inst
                } elseif {[string match scan_out_gate_* [$inst getName]]} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Scan flop count
set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
# Chain walk from each scan_in
set stitched 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set wanted [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain splits or stops after $length flops"
            break
        }
        set inst [lindex $loads 0]
        if {[string match scan_out_gate_* [$inst getName]]} {
            if {[$inst getName] ne "scan_out_gate_$chain"} {
                fail "chain $chain ends at [$inst getName]"
            }
            set test_net [[$inst findITerm A] getNet]
            if {$test_net eq "NULL" || [clock_root $test_net] ne "test_mode"} {
                fail "scan_out\[$chain\] is not gated by test_mode"
            }
            set ended 1
            break
        }
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        if {$clock ne $wanted} {
            fail "chain $chain holds [$inst getName] on '$clock', not $wanted"
        }
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
    incr stitched $length
}
puts "chains: [join $lengths { }]"
if {$stitched != $scan_flops} {
    fail "$stitched of $scan_flops scan flops are stitched"
}
# Core chain balance
set core_lengths [lrange $lengths 0 [expr {$ring_chain - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "core chains are not balanced: $core_lengths"
}

# ============================================================================
# Layers and strap shares
# ============================================================================

# No layer above M7
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fail "the technology has [$layer getName] above $top_layer"
    }
}
# Platform routing limit
set channel [open $platform/config.mk r]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} [read $channel] -> max_layer] || $max_layer ne $top_layer} {
    fail "the platform's MAX_ROUTING_LAYER is not $top_layer"
}
close $channel

# A track is taken when a minimum-width wire on it would come closer to a
# strap than the wide-metal spacing allows.
proc strap_share {layer_name} {
    global block core dbu
    set layer   [[ord::get_db] getTech]
    set layer   [$layer findLayer $layer_name]
    set grid    [$block findTrackGrid $layer]
    set across  [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
    if {$across eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
        set low [$core yMin]; set high [$core yMax]
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        set low [$core xMin]; set high [$core xMax]
    }
    set reach [expr {[$layer getWidth] / 2 + 72 * $dbu / 1000}]
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$across eq "y"} {
                    lappend spans [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
                } else {
                    lappend spans [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
                }
            }
        }
    }
    set taken 0
    set total 0
    for {set track $origin} {$track < $high} {incr track $step} {
        if {$track < $low} continue
        incr total
        foreach span $spans {
            if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
                incr taken
                break
            }
        }
    }
    return [expr {double($taken) / $total}]
}

# Strap shares against limits
foreach {layer limit} [list M6 $m6_share_limit M7 $m7_share_limit] {
    set share [strap_share $layer]
    puts [format "%s straps take %.1f%% of the tracks (limit %.1f%%)" $layer [expr {100 * $share}] [expr {100 * $limit}]]
    if {$share > $limit} {
        fail [format "%s straps take %.1f%% of the tracks" $layer [expr {100 * $share}]]
    }
}
# Supply shapes above M7
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                fail "[$net getName] has a shape on [$layer getName]"
            }
        }
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
