# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement around the macros
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_stage 3_1_scan
read_timing

# The target density is 0.60, or 12 points above the standard cells' share
# of the free core area where that is higher, so that a netlist grown after
# the outline was frozen still spreads.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set share [expr {$cell_area / ($core_area - $macro_area)}]
set density [expr {max(0.60, $share + 0.12)}]
puts [format "standard cells %.1f um2 in %.1f um2 free (%.1f%%), density %.2f" \
          $cell_area [expr {$core_area - $macro_area}] [expr {100 * $share}] $density]

# Placement is timing-driven, on the functional SDC at the slow corner.
# Without timing weights the placer spread the broadcast nets of the event
# queue over the block, and placement repair started from -949 ps (r07).
global_placement -density $density -timing_driven

save_stage 3_2_global
