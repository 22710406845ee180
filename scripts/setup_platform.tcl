#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# setup_platform.tcl : seven-metal copy of the ASAP7 platform
# ----------------------------------------------------------------------------

# Source and target
set root     [file dirname [file dirname [file normalize [info script]]]]
set source   [file join $::env(FLOW_HOME) platforms asap7]
set target   [file join $root build platform asap7_m7]
if {[llength $argv] > 0} {
    set target [file normalize [lindex $argv 0]]
}

set removed_layers {V7 M8 V8 M9 V9 Pad}
set tech_name      asap7_tech_1x_201209.lef

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Lines without the given words
proc drop_lines {text words} {
    set kept {}
    foreach line [split $text "\n"] {
        set hit 0
        foreach word $words {
            if {[regexp "(^|\[^A-Za-z0-9_\])${word}(\[^A-Za-z0-9_\]|$)" $line]} {
                set hit 1
                break
            }
        }
        if {!$hit} {
            lappend kept $line
        }
    }
    return [join $kept "\n"]
}

# ============================================================================
# Fresh folder and shared views
# ============================================================================

file delete -force $target
file mkdir $target

# Unchanged views as links
foreach folder {lib gds verilog yoSys drc} {
    file link -symbolic [file join $target $folder] [file join $source $folder]
}
foreach name {rcx_patterns.rules liberty_suppressions.tcl} {
    file link -symbolic [file join $target $name] [file join $source $name]
}

# Cell and macro LEF links
file mkdir [file join $target lef]
foreach path [glob [file join $source lef *.lef]] {
    set name [file tail $path]
    if {$name ne $tech_name} {
        file link -symbolic [file join $target lef $name] $path
    }
}

# ============================================================================
# Technology LEF without M8, M9 and their cuts
# ============================================================================

# Blocks on removed layers dropped
set output {}
set block {}
set block_name {}
set block_drop 0
foreach line [split [read_file [file join $source lef $tech_name]] "\n"] {
    if {$block_name eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
            set block_name $name
            set block [list $line]
            set block_drop [expr {$name in $removed_layers}]
            continue
        }
        lappend output $line
        continue
    }
    lappend block $line
    if {[regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed_layers} {
        set block_drop 1
    }
    if {[regexp {^END\s+(\S+)} $line -> closing] && $closing ne "UNITS"} {
        if {!$block_drop} {
            lappend output {*}$block
        } else {
            puts "removed $block_name"
        }
        set block {}
        set block_name {}
    }
}
# Checks on the result
if {$block_name ne ""} {
    error "technology LEF ends inside block $block_name"
}
set tech_text [join $output "\n"]
foreach layer $removed_layers {
    if {[regexp "LAYER\\s+${layer}\\s" $tech_text]} {
        error "layer $layer is still in the technology LEF"
    }
}
write_file [file join $target lef $tech_name] $tech_text

# ============================================================================
# Tracks, RC and global-route settings
# ============================================================================

write_file [file join $target openRoad make_tracks.tcl] \
    [drop_lines [read_file [file join $source openRoad make_tracks.tcl]] {M8 M9 Pad}]

# Tapcell and PDN scripts
file copy [file join $source openRoad tapcell.tcl] [file join $target openRoad tapcell.tcl]
file mkdir [file join $target openRoad pdn]
foreach path [glob [file join $source openRoad pdn *]] {
    file copy $path [file join $target openRoad pdn [file tail $path]]
}

# The stock capacitances of M5 to M7 and the mean signal wire are replaced by
# values measured on the critical nets of the routed r07 layout, and the
# resistances are kept. Extraction gave 200, 230 and 230 aF/um on M5, M6 and
# M7 against the stock 172, 176 and 147, and 187 aF/um on average, and the
# stock values made global-route estimates miss the long M6 crossbar wires
# by up to 98 ps.
set layer_capacitance {M5 2.00E-01 M6 2.30E-01 M7 2.30E-01}
set signal_capacitance 1.87E-01

set rc [drop_lines [read_file [file join $source setRC.tcl]] {M8 M9 V7 V8 V9}]
dict for {layer capacitance} $layer_capacitance {
    if {![regsub -line "^(set_layer_rc -layer $layer -resistance \\S+ -capacitance )\\S+" $rc \
              "\\1$capacitance" rc]} {
        error "no capacitance of $layer in setRC.tcl"
    }
}
if {![regsub -line {^(set_wire_rc -signal -resistance \S+ -capacitance )\S+} $rc \
          "\\1$signal_capacitance" rc]} {
    error "no signal wire RC in setRC.tcl"
}
write_file [file join $target setRC.tcl] $rc

# The stock global-route script is copied unchanged, since it routes up to
# MAX_ROUTING_LAYER, which the copied config sets to M7.
write_file [file join $target fastroute.tcl] \
    [read_file [file join $source fastroute.tcl]]

# ============================================================================
# Platform configuration
# ============================================================================

set config [read_file [file join $source config.mk]]
set config [regsub -line {^export MAX_ROUTING_LAYER\s+\?=.*$} $config \
    {export MAX_ROUTING_LAYER       = M7}]
set config [regsub -line {^export MIN_CLK_ROUTING_LAYER\s+\?=.*$} $config \
    {export MIN_CLK_ROUTING_LAYER   ?= M4}]
if {![regexp -line {^export MAX_ROUTING_LAYER\s+= M7$} $config]} {
    error "MAX_ROUTING_LAYER not found in config.mk"
}
write_file [file join $target config.mk] $config

# ============================================================================
# KLayout technology
# ============================================================================

# LEF paths are written absolute, because KLayout reads those in a .lyt
# relative to the folder of the DEF. The cell and macro LEFs are listed too,
# so that a DEF streamed from any folder keeps its vias and pins.
set lef_files [list [file join $target lef $tech_name]]
foreach vt {L R SL} {
    lappend lef_files [file join $target lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    lappend lef_files [file join $target lef ${macro}.lef]
}
set lef_xml {}
foreach path $lef_files {
    append lef_xml "<lef-files>$path</lef-files>"
}

set lyt [read_file [file join $source KLayout asap7.lyt]]
set lyt [regsub {<base-path>[^<]*</base-path>} $lyt \
    "<base-path>[file join $target KLayout]</base-path>"]
set lyt [regsub {<lef-files>[^<]*</lef-files>} $lyt $lef_xml]

# Layers above M7 removed
set lyt [regsub -all {;?'(M8|M9|V7|V8|V9)(\.[A-Z]+)? : [0-9]+/[0-9]+'} $lyt {}]
set lyt [regsub {layer_map\(;} $lyt {layer_map(}]
set lyt [drop_lines $lyt {V7 V8 V9 M8 M9}]
write_file [file join $target KLayout asap7.lyt] $lyt
file copy [file join $source KLayout asap7.lyp] [file join $target KLayout asap7.lyp]

puts "platform written to $target"
