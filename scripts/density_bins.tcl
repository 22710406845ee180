# ----------------------------------------------------------------------------
# density_bins.tcl : standard-cell share of the free area in core bins
# ----------------------------------------------------------------------------

# Usage: STAGE=5_1_grt PLATFORM_DIR=... FLOW_BUILD=... openroad -no_init -exit
# scripts/density_bins.tcl. Prints the fifteen densest 20 um bins and the
# mean, leaving out bins that macros cover by more than 80%.

source flow/setup.tcl

read_views
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set bin   [expr {20 * [$block getDbUnitsPerMicron]}]
set nx    [expr {int(ceil(double([$core dx]) / $bin))}]
set ny    [expr {int(ceil(double([$core dy]) / $bin))}]

# Cell and macro area by bin
array set cells  {}
array set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
    set first_x [expr {([$box xMin] - [$core xMin]) / $bin}]
    set last_x  [expr {([$box xMax] - [$core xMin] - 1) / $bin}]
    set first_y [expr {([$box yMin] - [$core yMin]) / $bin}]
    set last_y  [expr {([$box yMax] - [$core yMin] - 1) / $bin}]
    for {set i $first_x} {$i <= $last_x} {incr i} {
        for {set j $first_y} {$j <= $last_y} {incr j} {
            set x0 [expr {[$core xMin] + $i * $bin}]
            set y0 [expr {[$core yMin] + $j * $bin}]
            set dx [expr {min([$box xMax], $x0 + $bin) - max([$box xMin], $x0)}]
            set dy [expr {min([$box yMax], $y0 + $bin) - max([$box yMin], $y0)}]
            if {$dx <= 0 || $dy <= 0} continue
            set ${kind}($i,$j) [expr {[info exists ${kind}($i,$j)] ? [set ${kind}($i,$j)] + double($dx) * $dy : double($dx) * $dy}]
        }
    }
}

# Share of the free area
set shares {}
for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
        set free [expr {double($bin) * $bin - ([info exists macros($i,$j)] ? $macros($i,$j) : 0)}]
        if {$free < 0.2 * $bin * $bin} continue
        set used [expr {[info exists cells($i,$j)] ? $cells($i,$j) : 0}]
        lappend shares [list [expr {$used / $free}] $i $j]
    }
}
set shares [lsort -real -decreasing -index 0 $shares]
foreach entry [lrange $shares 0 14] {
    lassign $entry share i j
    puts [format "bin x %3d to %3d um, y %3d to %3d um: %.1f%%" \
              [expr {20 * $i}] [expr {20 * $i + 20}] [expr {20 * $j}] [expr {20 * $j + 20}] [expr {100 * $share}]]
}
set values [lmap entry $shares {lindex $entry 0}]
puts [format "bins %d, mean %.1f%%" [llength $values] [expr {100 * [tcl::mathop::+ {*}$values] / [llength $values]}]]
