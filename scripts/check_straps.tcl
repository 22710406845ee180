# ----------------------------------------------------------------------------
# check_straps.tcl : M6 and M7 tracks taken by supply straps
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

set limits  {M6 6 M7 4}
set spacing 0.072

start_check straps
read_corner_views slow
read_db $check_database
apply_check_edit
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# A track is taken where a minimum-width wire on it would come closer to a
# strap than the minimum spacing, across the core.
proc strap_share {layer} {
    global block core dbu spacing
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [$block findTrackGrid $layer]
    if {$vertical} {
        lassign [$grid getGridPatternX 0] origin count step
        set low [$core xMin]; set high [$core xMax]
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        set low [$core yMin]; set high [$core yMax]
    }
    set reach [expr {[$layer getWidth] / 2 + round($spacing * $dbu)}]
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$vertical} {
                    lappend spans [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
                } else {
                    lappend spans [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
                }
            }
        }
    }
    set taken 0
    set total 0
    for {set index 0} {$index < $count} {incr index} {
        set track [expr {$origin + $index * $step}]
        if {$track < $low || $track > $high} continue
        incr total
        foreach span $spans {
            if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
                incr taken
                break
            }
        }
    }
    return [list $taken $total]
}

# Shares against the limits
dict for {name divisor} $limits {
    lassign [strap_share [$tech findLayer $name]] taken total
    set share [expr {double($taken) / $total}]
    note [format "%s straps take %d of %d tracks, %.1f%% (limit 1/%d, %.1f%%)" \
              $name $taken $total [expr {100 * $share}] $divisor [expr {100.0 / $divisor}]]
    if {$share > 1.0 / $divisor} {
        fail [format "%s straps take %.1f%% of the tracks" $name [expr {100 * $share}]]
    }
}

finish_check straps
