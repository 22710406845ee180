# ----------------------------------------------------------------------------
# check_clock_slew.tcl : slew at every pin of the clock trees
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "spef:build/handoff/raglan_einj_CORNER.spef"}]
set extra  [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]
set name   clock_slew_${mode}_$corner

start_check $name
set ::clock_tree_built 1
read_backend_stage $check_database $mode $parasitics $corner
if {$extra ne ""} {
    read_sdc $extra
}
apply_check_edit

# The limit is the SDC's own clock-path max transition, where it sets one.
set limit ""
foreach path [concat constraints/$mode.sdc $extra] {
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} {
            set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
        }
    }
    close $channel
}

# Every pin from each clock port through buffers, inverters and clock gates
# down to the clock pins of registers and macros.
set pins [dict create]
set block [ord::get_db_block]
foreach port {core_clk ring_clk} {
    set nets [get_nets [[[$block findBTerm $port] getNet] getName]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[$pin is_top_level_port]} continue
                dict set pins [get_full_name $pin] $pin
                if {[get_property $pin direction] ne "input"} continue
                set inst [$pin instance]
                if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $inst ref_name]]} {
                    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                        lappend next {*}[get_nets -quiet -of_objects $output]
                    }
                }
            }
        }
        set nets $next
    }
}

set worst 0.0
set worst_pin ""
set over 0
set bands [dict create 0 0 40 0 60 0 80 0 100 0]
dict for {pin_name pin} $pins {
    set slew [get_property $pin slew_max]
    foreach band [lreverse [dict keys $bands]] {
        if {$slew >= $band} {
            dict incr bands $band
            break
        }
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin_name
    }
    if {$limit ne "" && $slew > $limit} {
        if {[incr over] <= 10} {
            fail [format "%s slew %.1f ps over %s ps" $pin_name $slew $limit]
        }
    }
}
note [format "%s mode, %s corner: %d clock-tree pins, worst slew %.1f ps at %s" \
          $mode $corner [dict size $pins] $worst $worst_pin]
note "pins by slew (ps): [join [lmap {band count} $bands {format "%d.. %d" $band $count}] {, }]"
if {$limit eq ""} {
    note "constraints/$mode.sdc sets no clock-path max transition, so no pin is held to a limit"
} else {
    note "limit $limit ps from set_max_transition -clock_path, $over pins over it"
}

finish_check $name
