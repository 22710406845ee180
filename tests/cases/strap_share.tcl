# ----------------------------------------------------------------------------
# strap_share.tcl : one M7 strap of each rail widened fivefold
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set widened 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || $widened >= 40} continue
            set width [expr {[$box xMax] - [$box xMin]}]
            odb::dbSBox_create $swire $layer [expr {[$box xMin] - 2 * $width}] [$box yMin] \
                [expr {[$box xMax] + 2 * $width}] [$box yMax] STRIPE
            incr widened
        }
    }
}
