# ----------------------------------------------------------------------------
# floorplan.tcl : outline from the synthesized area, rows and tracks
# ----------------------------------------------------------------------------

source flow/setup.tcl

# Outline targets and grid steps
set utilization  0.46
set aspect       1.25
set margin       2.16
set site_width   0.054
set row_height   0.270
set width_step   0.432
set height_step  0.540
set tap_distance 25.0

# Synthesized netlist
read_views
read_verilog $build/1_2_yosys.v
link_design $design
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesis buffers are removed before the outline is sized, and repair
# buffers the placed nets again. ABC leaves buffer chains that ignore
# placement, up to fifteen deep on the configuration nets.
remove_buffers

# ============================================================================
# Area to place
# ============================================================================

# Master area in um2
proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Plain flops are counted at the area of their scan version, since all of
# them are swapped before placement.
set db          [ord::get_db]
set cell_area   0.0
set macro_area  0.0
set macro_rows  0
set flops       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        incr macro_rows [expr {int(ceil([$master getHeight] / ($row_height * $dbu)))}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Tap and end cap estimate
proc tap_area {core_width core_height} {
    global db row_height tap_distance macro_rows
    set rows [expr {floor($core_height / $row_height)}]
    set taps [expr {$rows * (2 + ceil($core_width / $tap_distance)) + 2 * $macro_rows}]
    return [expr {$taps * [master_area [$db findMaster TAPCELL_ASAP7_75t_L]]}]
}

# ============================================================================
# Outline
# ============================================================================

# The die width is solved from the core area with the 1.25 aspect and the
# fixed margin, and the core is rounded up to whole row pairs and a common
# site and track step.
proc die_width_for {core_area} {
    global aspect margin
    set b [expr {-2.0 * $margin * (1 + $aspect)}]
    set c [expr {4.0 * $margin * $margin - $core_area}]
    return [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
}

# Outline from the area
set core_width  0.0
set core_height 0.0
set placed_area [expr {$cell_area + $macro_area}]
for {set pass 0} {$pass < 3} {incr pass} {
    set taps        [tap_area $core_width $core_height]
    set die_width   [die_width_for [expr {($placed_area + $taps) / $utilization}]]
    set core_width  [expr {ceil(($die_width - 2 * $margin) / $width_step) * $width_step}]
    set core_height [expr {ceil(($aspect * $die_width - 2 * $margin) / $height_step) * $height_step}]
}

# The core is fixed at the size that the frozen RTL gave at 46%, so that
# netlist changes after RTL freeze keep the floorplan, the pins and the feed
# points. The computed outline is still printed.
set frozen_core {201.744 253.260}
if {[llength $frozen_core]} {
    puts [format "outline at 46%% of this netlist: core %.3f x %.3f um; the frozen core is used" \
              $core_width $core_height]
    lassign $frozen_core core_width core_height
}

# Floorplan figures
set taps        [tap_area $core_width $core_height]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set expected    [expr {($placed_area + $taps) / ($core_width * $core_height)}]

puts [format "area: cells %.1f um2 (%d flops at scan size), macros %.1f um2, taps %.1f um2" \
          $cell_area $flops $macro_area $taps]
puts [format "die: %.3f x %.3f um (height/width %.3f), core %.3f x %.3f um, utilization %.1f%%" \
          $die_width $die_height [expr {$die_height / $die_width}] \
          $core_width $core_height [expr {100 * $expected}]]

# Rows and tracks
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      $site_name
source $platform/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
