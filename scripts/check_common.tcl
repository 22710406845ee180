# ----------------------------------------------------------------------------
# check_common.tcl : inputs and verdict shared by the layout checks
# ----------------------------------------------------------------------------

source flow/corners.tcl

set check_database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build/6_final.odb"}]
set check_dir      [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "[file dirname $build]/checks"}]
set check_lines    {}
set check_failures 0
file mkdir $check_dir

# The report reads FAIL until the verdict is written, so that a check that
# is cut short fails.
proc start_check {name} {
    global check_dir
    set channel [open $check_dir/$name.txt w]
    puts $channel "$name did not finish\n$name: FAIL"
    close $channel
}

# Broken test case edit
proc apply_check_edit {} {
    if {[info exists ::env(CHECK_EDIT)]} {
        uplevel #0 [list source $::env(CHECK_EDIT)]
    }
}

# Report lines
proc note {line} {
    lappend ::check_lines $line
    puts $line
}

proc fail {line} {
    note "FAIL: $line"
    incr ::check_failures
}

# The verdict is the exit status, so a check that stops on an error also
# fails.
proc finish_check {name} {
    global check_dir check_lines check_failures
    set verdict [expr {$check_failures ? "FAIL" : "PASS"}]
    note "$name: $verdict"
    set channel [open $check_dir/$name.txt w]
    puts $channel [join $check_lines "\n"]
    close $channel
    exit [expr {$check_failures ? 1 : 0}]
}
