# ----------------------------------------------------------------------------
# check_utilization.tcl : floorplan utilization and a fixed outline
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

# The outline was sized at 46% for the netlist at RTL freeze and is held
# since (design specification, section 12). The floorplan must keep that
# outline, and its utilization, with cells at their scan size, taps and
# macros over the core, is reported against the 46% of the freeze. It is
# measured after the scan swap, the first database with all flops at scan
# size and no placement buffer yet.
set frozen_pct         46.0
set frozen_die         {206.064 257.580}
set frozen_core        {201.744 253.260}
set floorplan_database [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build/3_1_scan.odb"}]
set placed_database    [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$build/3_4_place.odb"}]

start_check utilization

# Utilization as sign-off counts it
proc outline_and_use {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match FILLER* $name] || [string match DECAP* $name]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
                      [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    return [list $outline [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]
}

# Earlier stage in a separate database
proc read_apart {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

# Outline in um
proc microns {outline dbu} {
    return [lmap value $outline {format %.3f [expr {double($value) / $dbu}]}]
}

# ============================================================================
# Floorplan against the target
# ============================================================================

set floorplan_block [read_apart $floorplan_database]
set dbu [$floorplan_block getDbUnitsPerMicron]
lassign [outline_and_use $floorplan_block] floorplan_outline floorplan_used
note [format "floorplan %-24s utilization %5.1f%%, %.0f%% at RTL freeze" \
          [file tail $floorplan_database] $floorplan_used $frozen_pct]
note "die and core (um): [microns $floorplan_outline $dbu]"
lassign [microns $floorplan_outline $dbu] die_x0 die_y0 die_x1 die_y1 core_x0 core_y0 core_x1 core_y1
set die_size  [list [format %.3f [expr {$die_x1 - $die_x0}]] [format %.3f [expr {$die_y1 - $die_y0}]]]
set core_size [list [format %.3f [expr {$core_x1 - $core_x0}]] [format %.3f [expr {$core_y1 - $core_y0}]]]
if {$die_size ne $frozen_die || $core_size ne $frozen_core} {
    fail "floorplan die $die_size and core $core_size um differ from the frozen $frozen_die and $frozen_core"
}

# ============================================================================
# Placed and routed figures, on the same outline
# ============================================================================

lassign [outline_and_use [read_apart $placed_database]] placed_outline placed_used
note [format "placed    %-24s utilization %5.1f%%, %+.1f points from the floorplan" \
          [file tail $placed_database] $placed_used [expr {$placed_used - $floorplan_used}]]
if {$placed_outline ne $floorplan_outline} {
    fail "placed die or core differs from the floorplan's: [microns $placed_outline $dbu]"
}

read_db $check_database
apply_check_edit
lassign [outline_and_use [ord::get_db_block]] final_outline final_used
note [format "routed    %-24s utilization %5.1f%%, %+.1f points from the floorplan" \
          [file tail $check_database] $final_used [expr {$final_used - $floorplan_used}]]
if {$final_outline ne $floorplan_outline} {
    fail "routed die or core differs from the floorplan's: [microns $final_outline $dbu]"
}

finish_check utilization
