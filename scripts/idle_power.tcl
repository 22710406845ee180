# ----------------------------------------------------------------------------
# idle_power.tcl : power at TT with clocks running and no traffic
# ----------------------------------------------------------------------------

source flow/setup.tcl

set database  $::env(POWER_DATABASE)
set spef      $::env(POWER_SPEF)
set sdc       $::env(POWER_SDC)
set report    $::env(POWER_REPORT)
foreach file [list $database $spef $sdc] {
    if {![file exists $file]} {
        error "idle power: $file does not exist"
    }
}

# ============================================================================
# Typical views
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
}
source $platform/liberty_suppressions.tcl
foreach flavour $flavours {
    set vt ${flavour}VT
    foreach part [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                      OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                      SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$part
    }
}
foreach macro $macro_names {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Final database and constraints
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Idle activity
# ============================================================================

# Clocks running, inputs held
set held [lmap port [all_inputs] {
    expr {[get_full_name $port] in {core_clk ring_clk} ? [continue] : $port}
}]
set_power_activity -input_ports $held -activity 0 -duty 0

# The registers then hold their values too, so the power reported is that of
# the clock tree, the clock pins of registers and macros, and leakage.
report_power -digits 4 > $report
set channel [open $report]
set text [read $channel]
close $channel
puts $text
# Total in mW
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total] || ![string is double $total]} {
    error "idle power: no total in $report"
}
puts [format "idle power: %.2f mW at TT" [expr {$total * 1e3}]]
