# ----------------------------------------------------------------------------
# check_utilization.tcl : starting utilization and a fixed outline
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

set start_pct      46.0
set start_slack    2.0
set start_database [expr {[info exists ::env(CHECK_START)] ? $::env(CHECK_START) : "$build/3_4_place.odb"}]

start_check utilization
read_corner_views slow

# Cells, taps and macros over the core, as sign-off counts them.
proc outline_and_use {block} {
    set dbu   [$block getDbUnitsPerMicron]
    set used  0.0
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
    return [list $outline [expr {100.0 * $used / ([$core dx] * double([$core dy]))}] $dbu]
}

# The placed database is read apart from the session's own.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_database
lassign [outline_and_use [[$start_db getChip] getBlock]] start_outline start_used dbu
note [format "placement %-40s utilization %5.1f%%" [file tail $start_database] $start_used]
if {abs($start_used - $start_pct) > $start_slack} {
    fail [format "starting utilization %.1f%% is not within %.0f points of %.0f%%" \
              $start_used $start_slack $start_pct]
}

read_db $check_database
apply_check_edit
lassign [outline_and_use [ord::get_db_block]] final_outline final_used
note [format "final     %-40s utilization %5.1f%%, %+.1f points from placement" \
          [file tail $check_database] $final_used [expr {$final_used - $start_used}]]
note "die and core (um): [lmap value $final_outline {format %.3f [expr {double($value) / $dbu}]}]"
if {$final_outline ne $start_outline} {
    fail "die or core differs from placement's ([lmap value $start_outline {format %.3f [expr {double($value) / $dbu}]}])"
}

finish_check utilization
