# ----------------------------------------------------------------------------
# check_view_read.tcl : hand-off LEF and DEF read in a fresh session
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

set kit      $::env(FLOW_HOME)/platforms/asap7
set view_lef $::env(CHECK_LEF)
set view_def $::env(CHECK_DEF)

start_check view_read

# Cut-stack technology LEF and kit cells
set read_error ""
sta::redirect_string_begin
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_names {
        read_lef $kit/lef/$macro.lef
    }
    read_lef $view_lef
    read_def $view_def
} message]} {
    set read_error $message
}
set messages [sta::redirect_string_end]

# Each warning fails the check, because the reader only warns about a pin,
# net or cell that the DEF names and the LEFs lack, and then goes on.
foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
        fail $line
    }
}
if {$read_error ne ""} {
    fail "read stopped: $read_error"
}

# Abstract and design read
set abstract [[ord::get_db] findMaster $design]
set block    [ord::get_db_block]
if {$abstract eq "NULL" || $block eq "NULL"} {
    fail "no macro $design in $view_lef or no design in $view_def"
    finish_check view_read
}
note "$view_lef: macro $design with [llength [$abstract getMTerms]] pins"
note [format "%s: %d instances, %d nets, %d ports" $view_def [llength [$block getInsts]] \
          [llength [$block getNets]] [llength [$block getBTerms]]]

# ============================================================================
# Ports against the abstract
# ============================================================================

# Each port must have a shape and an abstract pin, because a net that names
# a port missing from PINS gets a new port without a shape or a warning.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        fail "port $name of the DEF has no pin shape"
    }
    if {[$abstract findMTerm $name] eq "NULL"} {
        fail "port $name of the DEF has no pin in the abstract"
    }
}
# Abstract pins in the DEF
foreach mterm [$abstract getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        fail "pin [$mterm getName] of the abstract has no port in the DEF"
    }
}

finish_check view_read
