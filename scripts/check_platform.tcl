# ----------------------------------------------------------------------------
# check_platform.tcl : seven-metal platform reads, nothing above M7
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

# ============================================================================
# Views
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}

# ============================================================================
# Layers and vias
# ============================================================================

set tech [[ord::get_db] getTech]
set names {}
set top_level 0
foreach layer [$tech getLayers] {
    lappend names [$layer getName]
    if {[$layer getType] eq "ROUTING"} {
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    }
}
puts "layers: $names"

# Removed layers
set failures 0
foreach name {V7 M8 V8 M9 V9 Pad} {
    if {$name in $names} {
        puts "FAIL: layer $name is still defined"
        incr failures
    }
}
# Top routing level
if {$top_level != 7 || [[$tech findRoutingLayer 7] getName] ne "M7"} {
    puts "FAIL: top routing level is $top_level, not M7"
    incr failures
}
# Vias and via rules
foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $names} {
            puts "FAIL: via [$via getName] uses [$layer getName]"
            incr failures
        }
    }
}
foreach rule [$tech getViaGenerateRules] {
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
        set layer [[$rule getViaLayerRule $index] getLayer]
        if {[$layer getRoutingLevel] > 7 || [$layer getName] in {V7 V8 V9}} {
            puts "FAIL: via rule [$rule getName] uses [$layer getName]"
            incr failures
        }
    }
}

# ============================================================================
# Macros and verdict
# ============================================================================

set macros 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            incr macros
        }
    }
}
puts "technology: [$tech getRoutingLayerCount] routing layers, top [[$tech findRoutingLayer $top_level] getName]; $macros macro masters"

if {$failures} {
    puts "platform check: $failures failures"
    exit 1
}
puts "platform check: passed"
