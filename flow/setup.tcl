# ----------------------------------------------------------------------------
# setup.tcl : views, paths and stage I/O shared by the flow
# ----------------------------------------------------------------------------

# Design and kit
set platform     $::env(PLATFORM_DIR)
set build        $::env(FLOW_BUILD)
set design       raglan_einj
set flavours     {L R SL}
set macro_names  {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}
set site_name    asap7sc7p5t
set func_sdc     constraints/func.sdc

# ============================================================================
# Physical and timing views
# ============================================================================

# The slow corner alone is loaded up to placement, where only setup is
# judged. The macros have a typical view only.
proc read_views {} {
    global platform flavours macro_names
    # Technology, cells and macros
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_names {
        read_lef $platform/lef/$macro.lef
    }

    # Slow-corner Liberty
    source $platform/liberty_suppressions.tcl
    foreach flavour $flavours {
        set vt ${flavour}VT
        foreach part {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib
                      SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $part]
        }
    }
    foreach macro $macro_names {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# ============================================================================
# Stage databases
# ============================================================================

proc read_stage {name} {
    global build
    read_views
    read_db $build/$name.odb
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    puts "saved $build/$name.odb"
}

# Functional SDC and wire RC
proc read_timing {{placed 0}} {
    global platform func_sdc
    read_sdc $func_sdc
    source $platform/setRC.tcl
    if {$placed} {
        estimate_parasitics -placement
    }
}

# Clock port behind a net
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG*    { set net [[$inst findITerm CLK] getNet] }
            BUF*    -
            HB*     -
            INV*    { set net [[$inst findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}
