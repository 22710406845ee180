# ----------------------------------------------------------------------------
# placement_boxes.tcl : instance boxes of a placed database, by unit
# ----------------------------------------------------------------------------
# Usage: openroad -exit scripts/placement_boxes.tcl with STAGE and BOXES set.

source flow/setup.tcl
read_stage $::env(STAGE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# The unit is the first level of the instance name.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[regexp {^(gen_lane|gen_pair|u_[a-z_]+)} $name -> unit]} {
    } else {
        set unit other
    }
    puts $out [format "%s %.3f %.3f %.3f %.3f" $unit \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
