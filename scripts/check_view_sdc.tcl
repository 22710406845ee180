# ----------------------------------------------------------------------------
# check_view_sdc.tcl : hand-off SDC read alone in sta
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

set kit     $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(CHECK_NETLIST)
set sdc     $::env(CHECK_SDC)
set name    view_sdc_$::env(CHECK_MODE)

start_check $name

# ============================================================================
# Text of the SDC
# ============================================================================

# The chip reads the file alone, so no command may load another file and no
# word may be an absolute path.
set channel [open $sdc]
set text [read $channel]
close $channel
set number 0
foreach line [split $text "\n"] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[regexp {(^|[\s\[;\{])(source|read_sdc|load|package|exec|open)\s} $line]
        || [regexp {(^|[\s\{\[])/[^\s\}\]]+} $line]} {
        fail "$sdc:$number names a file: [string trim $line]"
    }
}

# ============================================================================
# Netlist and SDC
# ============================================================================

# The slow kit cells and the macro views are read with message 1212
# suppressed, because some kit cells carry timing groups on output pins,
# which sta reports and skips.
suppress_msg 1212
foreach flavour $flavours {
    set vt ${flavour}VT
    foreach part [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                      SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_$part
    }
}
foreach macro $macro_names {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# Each warning fails the check, because an object that the SDC names and the
# netlist lacks is skipped with a warning only.
set read_error ""
sta::redirect_string_begin
if {[catch {
    read_verilog $netlist
    link_design $design
    read_sdc $sdc
} message]} {
    set read_error $message
}
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
        fail $line
    }
}
if {$read_error ne ""} {
    fail "read stopped: $read_error"
}

# ============================================================================
# Constraints read
# ============================================================================

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
if {![llength $clocks]} {
    fail "no clock in $sdc"
}
note "$sdc read on $netlist: clocks [join [lsort $clocks] {, }]"

finish_check $name
