# ----------------------------------------------------------------------------
# floorplan_faults.tcl : placed-database edits that check_floorplan must catch
# ----------------------------------------------------------------------------

# Deliberately broken input: sourced by scripts/check_floorplan.tcl through
# CHECK_EDIT, after the placed database is read.

# A deskew register file turned to face away from its channel.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}

# A west lane pin moved to the east edge.
set bpin  [lindex [[$block findBTerm {in_data[40]}] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set low   [$box yMin]
set high  [$box yMax]
set edge  [[$block getDieArea] xMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$edge - $width}] $low $edge $high

# One scan flop taken out of its chain.
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
