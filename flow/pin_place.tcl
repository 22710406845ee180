# ----------------------------------------------------------------------------
# pin_place.tcl : lane, ring, clock and test pins by edge
# ----------------------------------------------------------------------------

source flow/setup.tcl

set lanes        16
set lane_layers  {M4 M6}
set edge_layer   M5
set edge_spacing 0.480
set pin_length   0.240

read_stage 2_2_macros
suppress_message PPL 70
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_ux  [expr {double([$die xMax]) / $dbu}]
set die_uy  [expr {double([$die yMax]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Nearest track of a layer
proc on_track {layer value axis} {
    global block dbu
    set grid [$block findTrackGrid [$::tech findLayer $layer]]
    if {$axis eq "y"} {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set pitch  [lindex [$grid getGridPatternY 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set pitch  [lindex [$grid getGridPatternX 0] 2]
    }
    set index [expr {round(($value * $dbu - $origin) / double($pitch))}]
    return [expr {($origin + $index * $pitch) / double($dbu)}]
}

# Minimum pin width
proc pin_width {layer} {
    return [expr {double([[$::tech findLayer $layer] getWidth]) / $::dbu}]
}

# ============================================================================
# West and east lanes
# ============================================================================

# The 33 pins of lane l share one band of the core height, lane 0 at the
# north, so that each lane enters and leaves level with its deskew row.
# Neighbouring pins alternate between M4 and M6.
proc place_lane_edge {x valid_name data_name} {
    global lanes lane_layers pin_length core_ly core_uy
    set band [expr {($core_uy - $core_ly) / $lanes}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set names [list "${valid_name}\[$lane\]"]
        for {set bit 0} {$bit < 32} {incr bit} {
            lappend names "${data_name}\[[expr {32 * $lane + $bit}]\]"
        }
        set step [expr {$band / [llength $names]}]
        set top  [expr {$core_uy - $lane * $band}]
        set index 0
        foreach name $names {
            set layer [lindex $lane_layers [expr {$index % 2}]]
            set y [on_track $layer [expr {$top - ($index + 0.5) * $step}] y]
            place_pin -pin_name $name -layer $layer -location [list $x $y] \
                -pin_size [list $pin_length [pin_width $layer]] -force_to_die_boundary
            incr index
        }
    }
}

place_lane_edge 0.0     in_valid  in_data
place_lane_edge $die_ux out_valid out_data

# ============================================================================
# North and south edges
# ============================================================================

# Pins centred on an edge
proc place_edge_middle {y names} {
    global edge_layer edge_spacing pin_length die_ux
    set start [expr {$die_ux / 2.0 - ([llength $names] - 1) * $edge_spacing / 2.0}]
    set index 0
    foreach name $names {
        set x [on_track $edge_layer [expr {$start + $index * $edge_spacing}] x]
        place_pin -pin_name $name -layer $edge_layer -location [list $x $y] \
            -pin_size [list [pin_width $edge_layer] $pin_length] -force_to_die_boundary
        incr index
    }
}

# Bus bit names
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "${name}\[$bit\]"
    }
    return $bits
}

# Ring pins north
place_edge_middle $die_uy [concat ring_clk ring_rst_n [bus ring_node_id 3] \
                               ring_in_valid [bus ring_in_data 8] \
                               ring_out_valid [bus ring_out_data 8]]

# Clock, reset and test pins south
set south {core_clk core_rst_n scan_en test_mode}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_middle 0.0 $south

# ============================================================================
# Unplaced ports
# ============================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: [lrange $unplaced 0 9]"
}
puts "placed [llength [$block getBTerms]] pins"

save_stage 2_3_pins
