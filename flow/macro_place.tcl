# ----------------------------------------------------------------------------
# macro_place.tcl : deskew stacks and pattern banks by data flow
# ----------------------------------------------------------------------------

source flow/setup.tcl

# Band widths and grid steps
set west_strip     20.0
set deskew_channel 30.0
set east_band      20.0
set bank_channel   10.0
set table_gap       4.0
set halo            2.0
set x_step          0.432
set y_step          2.160

read_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# ============================================================================
# Macros by master and index
# ============================================================================

# The last bracketed index in the instance name of a macro is its pair or
# bank number (gen_pair[3] or g_pattern[2]). OpenROAD escapes the brackets
# in flat names.
proc macros_of {master_name count} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set indices [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]]
        set index [expr {[llength $indices] ? [lindex $indices end] : 0}]
        lappend found [list $index $inst]
    }
    set found [lsort -integer -index 0 $found]
    set indices [lmap entry $found {lindex $entry 0}]
    set expected {}
    for {set i 0} {$i < $count} {incr i} {
        lappend expected $i
    }
    if {$indices ne $expected} {
        error "$master_name: expected indices $expected, found $indices"
    }
    return [lmap entry $found {lindex $entry 1}]
}

# Grid snapping
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Macro size in um
proc size_of {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Fixed placement on the grid
proc place {inst x y orientation} {
    global x_step y_step
    set x [snap_down $x $x_step]
    set y [snap_down $y $y_step]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lassign [size_of $inst] width height
    puts [format "%-40s %-20s %-3s x %8.3f .. %8.3f  y %8.3f .. %8.3f" [$inst getName] \
              [[$inst getMaster] getName] $orientation $x [expr {$x + $width}] $y [expr {$y + $height}]]
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# Macros of each kind
set deskew   [macros_of fakeregfile_128x64 8]
set patterns [macros_of fakeram_256x64 4]
set schedule [macros_of fakeram7_256x32 1]

# ============================================================================
# Deskew column
# ============================================================================

# Two stacks of four register files face the deskew channel, the west stack
# mirrored so that its pins face east. Row r from the north holds pairs 2r
# and 2r+1, which carry lanes 4r to 4r+3, and is centred on their pins.
lassign [size_of [lindex $deskew 0]] deskew_width deskew_height
set row_pitch [expr {($core_uy - $core_ly) / 4.0}]
set row_gap   [expr {$row_pitch - $deskew_height}]
set west_x    [expr {$core_lx + $west_strip}]
set east_x    [expr {$west_x + $deskew_width + $deskew_channel}]
puts [format "deskew rows: pitch %.2f um, %.2f um between rows" $row_pitch $row_gap]
if {$row_gap < 2 * $halo + 4.0} {
    error "deskew rows leave only $row_gap um between them"
}
for {set row 0} {$row < 4} {incr row} {
    set centre [expr {$core_uy - ($row + 0.5) * $row_pitch}]
    set y [expr {$centre - $deskew_height / 2.0}]
    place [lindex $deskew [expr {2 * $row}]]     $west_x $y MY
    set east_box [place [lindex $deskew [expr {2 * $row + 1}]] $east_x $y R0]
}
set column_ux [lindex $east_box 2]

# ============================================================================
# Pattern banks and schedule table
# ============================================================================

# Banks 0 and 1 face each other on the north edge, with the schedule table
# east of them and its pins facing east, and banks 2 and 3 do the same on
# the south edge. The group is centred between the deskew column and the
# east band.
lassign [size_of [lindex $patterns 0]] bank_width bank_height
lassign [size_of $schedule] table_width table_height
set pair_width  [expr {2 * $bank_width + $bank_channel}]
set group_width [expr {$pair_width + $table_gap + $table_width}]
set band_lx     [expr {$column_ux + 2 * $halo}]
set band_ux     [expr {$core_ux - $east_band}]
if {$band_ux - $band_lx < $group_width} {
    error "centre band of [expr {$band_ux - $band_lx}] um is narrower than the bank group"
}
set group_x [expr {$band_lx + ($band_ux - $band_lx - $group_width) / 2.0}]
set bank1_x [expr {$group_x + $bank_width + $bank_channel}]
set table_x [expr {$group_x + $pair_width + $table_gap}]
set north_y [expr {$core_uy - $bank_height}]
set south_y $core_ly

# Bank placement
place [lindex $patterns 0] $group_x $north_y MY
place [lindex $patterns 1] $bank1_x $north_y R0
place $schedule            $table_x [expr {$core_uy - $table_height}] MY
place [lindex $patterns 2] $group_x $south_y MY
place [lindex $patterns 3] $bank1_x $south_y R0

save_stage 2_2_macros
