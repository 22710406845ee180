# ----------------------------------------------------------------------------
# cts.tcl : clock trees, with the macros hung on them afterwards
# ----------------------------------------------------------------------------

source flow/corners.tcl

# Tree cells and clustering
set tree_buffer   BUFx12f_ASAP7_75t_L
set root_buffer   BUFx16f_ASAP7_75t_L
set port_buffer   BUFx16f_ASAP7_75t_L
set cluster_size  20
set cluster_reach 25

# Placed design in functional mode
set ::clock_tree_built 0
read_backend_stage 3_4_place func
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $dont_use

# ============================================================================
# Macro clock pins off the tree
# ============================================================================

# The macro clock pins are taken off the net here and joined to the
# register tree after it is built. The tree builder would otherwise give the
# 13 macros a tree of their own, balanced apart from the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# ============================================================================
# Tree
# ============================================================================

repair_clock_inverters
# Leaf clusters are kept small, because long leaf wires set most of the
# register spread, and the lane input registers see the worst of it.
clock_tree_synthesis \
    -buf_list                     $tree_buffer \
    -root_buf                     $root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size         $cluster_size \
    -sink_clustering_max_diameter $cluster_reach \
    -apply_ndr                    none \
    -repair_clock_nets

# A strong buffer is placed at each clock pin to drive the wire to the tree
# root. The driving cell that the SDC sets on the port is small and would
# otherwise drive that wire across half the block.
foreach port {core_clk ring_clk} {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set y [expr {$y < 1.0 ? 2.5 : $y - 2.5}]
    set driven [[$bterm getNet] getITerms]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer \
        -buffer_name clock_port_$port -net_name ${port}_root -location [list $x $y]
    [[lindex $driven 0] getNet] setSigType CLOCK
}

# ============================================================================
# Registers on trunk nets
# ============================================================================

# A register left on a trunk net that also feeds several tree buffers gets a
# leaf buffer beside it. Its clock pin would otherwise see the trunk slew
# (63.8 ps at TT on one such pin, over the 60 ps limit).
set trunk_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            incr buffers
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
            lappend registers $inst
        }
    }
    if {$buffers < 2 || ![llength $registers]} continue
    set x 0
    set y 0
    set pins {}
    foreach inst $registers {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + double($inst_x) / $dbu / [llength $registers]}]
        set y [expr {$y + double($inst_y) / $dbu / [llength $registers]}]
        lappend pins [$inst getName]/CLK
    }
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $tree_buffer \
        -buffer_name trunk_leaf_$trunk_leaves -location [list $x $y]
    [[[lindex $registers 0] findITerm CLK] getNet] setSigType CLOCK
    puts [format "%-40s %d registers among %d tree buffers, given a leaf buffer" \
              [$net getName] [llength $registers] $buffers]
    incr trunk_leaves
}
puts "registers on trunk nets given leaf buffers: $trunk_leaves nets"

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

# Each macro gets a buffer beside the leaf buffer nearest its clock pin,
# fed from the net one tree level above that leaf, so that it is clocked
# with the registers around it without loading their leaf. Fed from the
# leaf's own input, the register files' clock arrived 40 to 70 ps after
# their registers at FF, behind the buffer and the wire to the pin, and
# hold repair of their write data then slowed the deskew paths that share
# those gates. A leaf is an ungated tree buffer output that reaches scan
# flops.
proc ungated {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            BUF*    { set net [[$inst findITerm A] getNet] }
            default { return 0 }
        }
    }
    return 0
}

# Leaf buffers of one clock
proc leaf_buffers {root_name} {
    global block
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set flops 0
        foreach iterm [$net getITerms] {
            if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {$flops == 0 || ![ungated $net]} continue
        if {[clock_root $net] ne $root_name} continue
        lassign [$inst getLocation] x y
        lappend leaves [list $inst $x $y]
    }
    return $leaves
}

# Clock pins by macro
set by_macro [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    dict lappend by_macro [[$iterm getInst] getName] $iterm
    dict set macro_root [[$iterm getInst] getName] $root_name
}

# Buffer beside the nearest leaf
set leaves [dict create]
set tree_master [[ord::get_db] findMaster $tree_buffer]
set index 0
dict for {macro_name iterms} $by_macro {
    set root_name [dict get $macro_root $macro_name]
    if {![dict exists $leaves $root_name]} {
        dict set leaves $root_name [leaf_buffers $root_name]
    }
    set pin_box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach leaf [dict get $leaves $root_name] {
        lassign $leaf inst x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf of $root_name for $macro_name"
    }

    # New buffer at the leaf, fed one tree level above it
    set feed [[$best findITerm A] getNet]
    set parent [$feed getFirstOutput]
    if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
        set feed [[[$parent getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $tree_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    lassign [$best getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%-50s beside %-32s %6.1f um from its clock pin" $macro_name [$best getName] \
              [expr {double($best_distance) / $dbu}]]
    incr index
}

# ============================================================================
# Gated branches level with the free tree
# ============================================================================

# Buffers are added ahead of each clock gate, one a pass, to delay the
# gated registers. The tree builder leaves them about 30 ps ahead of the
# free tree, which widens the spread, moves the mean away from the port
# registers and costs hold buffers at the macros.
set balance_buffer BUFx4f_ASAP7_75t_L
set balance_passes 4
set balance_step   8e-12

# Pin name without escapes
proc sta_name {odb_name} {
    return [string map {\\[ [ \\] ]} $odb_name]
}

# Register clock pins behind a gate
proc gated_pins {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master]} {
                    lappend found [sta_name [$inst getName]]/CLK
                } elseif {[string match BUF* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

# Clock gates and their registers
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst [gated_pins $inst]
    }
}

# Balance passes
set_propagated_clock [all_clocks]
for {set pass 0} {$pass < $balance_passes} {incr pass} {
    estimate_parasitics -placement
    set arrival [dict create]
    dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        dict set arrival [get_full_name $pin] [dict get $by_corner slow]
    }
    set free $arrival
    foreach {gate pins} $gates {
        foreach pin $pins {
            dict unset free $pin
        }
    }
    set free_mean [expr {[tcl::mathop::+ {*}[dict values $free]] / [dict size $free]}]
    set added 0
    foreach {gate pins} $gates {
        set times {}
        foreach pin $pins {
            if {[dict exists $arrival $pin]} {
                lappend times [dict get $arrival $pin]
            }
        }
        if {![llength $times]} {
            error "no register arrivals behind [$gate getName]"
        }
        set gap [expr {$free_mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$gap < $balance_step} continue
        set clock_pin [$gate findITerm CLK]
        lassign [$gate getLocation] x y
        insert_buffer -net [[$clock_pin getNet] getName] -load_pins [list [$gate getName]/CLK] \
            -buffer_cell $balance_buffer -buffer_name clock_balance_${pass}_$added \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        [$clock_pin getNet] setSigType CLOCK
        incr added
    }
    puts [format "balance pass %d: free registers at %.1f ps, %d gates delayed" $pass [expr {$free_mean * 1e12}] $added]
    if {!$added} break
}

# ============================================================================
# Port registers near the mean
# ============================================================================

# Port registers that arrive further than the window ahead of the mean are
# delayed by one buffer ahead of their clock pins on each leaf. Sign-off
# holds the registers on port paths within 30 ps of the mean clock arrival.
set port_window 12e-12
set port_buffer_cell BUFx4f_ASAP7_75t_L

# Clock pin of an instance
proc clock_pin_of {pin} {
    return [lindex [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"] 0]
}

# Registers on port paths
set data_inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in {core_clk ring_clk scan_en test_mode} ? [continue] : $port}
}]
set port_pins [dict create]
foreach path [find_timing_paths -from $data_inputs -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock_pin [clock_pin_of [get_property $path endpoint]]
    if {$clock_pin ne ""} {
        dict set port_pins [get_full_name $clock_pin] 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
        set clock_pin [clock_pin_of $start]
        if {$clock_pin ne ""} {
            dict set port_pins [get_full_name $clock_pin] 1
        }
    }
}

# Early port registers
estimate_parasitics -placement
set arrival [dict create]
dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set arrival [get_full_name $pin] [dict get $by_corner slow]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
set early [dict create]
dict for {name flag} $port_pins {
    if {[dict exists $arrival $name] && [dict get $arrival $name] < $mean - $port_window} {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        dict lappend early [get_full_name [get_nets -of_objects $pin]] [string map {[ \\[ ] \\]} $name]
    }
}
# One delay buffer per leaf
set delayed 0
dict for {net_name pins} $early {
    insert_buffer -net [string map {[ \\[ ] \\]} $net_name] -load_pins $pins \
        -buffer_cell $port_buffer_cell -buffer_name port_skew_$delayed
    set new_net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    [$block findNet [string map {[ \\[ ] \\]} $new_net]] setSigType CLOCK
    incr delayed
}
puts [format "port registers: %d, mean arrival %.1f ps, %d early ones on %d leaves delayed" \
          [dict size $port_pins] [expr {$mean * 1e12}] \
          [tcl::mathop::+ 0 {*}[lmap pins [dict values $early] {llength $pins}]] $delayed]

# ============================================================================
# Legal placement and figures
# ============================================================================

global_connect
detailed_placement
check_placement -verbose

set ::clock_tree_built 1
estimate_parasitics -placement
report_stage 4_1_cts

save_stage 4_1_cts
