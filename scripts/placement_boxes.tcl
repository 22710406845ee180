# ----------------------------------------------------------------------------
# placement_boxes.tcl : unit, macro and pin boxes of a database
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_stage $::env(STAGE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(BOXES) w]

# Box line in um
proc put_box {channel kind box} {
    global dbu
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ============================================================================
# Die and instances
# ============================================================================

put_box $out die [$block getDieArea]

# The unit is the first level of the instance name. Taps, fillers and
# decaps are left out, because they cover the whole core.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set name [$inst getName]
    if {[$master isBlock]} {
        set unit macro
    } elseif {![regexp {^(gen_lane|gen_pair|u_[a-z_]+)} $name -> unit]} {
        set unit other
    }
    put_box $out $unit [$inst getBBox]
}

# ============================================================================
# Pins
# ============================================================================

# Signal pins only
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            put_box $out pin $box
        }
    }
}
close $out
puts "wrote $::env(BOXES)"
