# ----------------------------------------------------------------------------
# check_view_spef.tcl : hand-off netlist and SPEF annotated in sta
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

set kit     $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(CHECK_NETLIST)
set spef    $::env(CHECK_SPEF)
set name    view_spef_$::env(CHECK_CORNER)

start_check $name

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

# Each warning fails the check, because a netlist cell that no Liberty has
# is linked as a black box, and a SPEF net or pin that the netlist lacks is
# skipped, each with a warning only.
set read_error ""
sta::redirect_string_begin
if {[catch {
    read_verilog $netlist
    link_design $design
    read_spef $spef
    report_parasitic_annotation -report_unannotated
} message]} {
    set read_error $message
}
set messages [sta::redirect_string_end]

# ============================================================================
# Annotation of loaded nets
# ============================================================================

# Only drivers of loaded nets count, because a driver without a load, such as
# a clock tree dummy load, has no wire to extract.
set unannotated {}
set unloaded 0
set listing 0
foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
        fail $line
    } elseif {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        note $line
        set listing [expr {$count > 0}]
    } elseif {$listing && [string trim $line] ne ""} {
        set pin [get_pins -quiet [string trim $line]]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : "NULL"}]
        set loads 0
        if {$net ne "NULL"} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
                             + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
        }
        if {$loads || ![llength $pin]} {
            lappend unannotated [string trim $line]
        } else {
            incr unloaded
        }
    }
}
if {$read_error ne ""} {
    fail "read stopped: $read_error"
}
note "$unloaded unannotated drivers have no load"
foreach driver [lrange $unannotated 0 19] {
    note "  $driver"
}
if {[llength $unannotated]} {
    fail "loaded nets without parasitics in $spef: [llength $unannotated]"
}
note "$netlist linked, $spef read"

finish_check $name
