# ----------------------------------------------------------------------------
# check_view_liberty.tcl : block Liberty read in sta, lane port arcs
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

set liberty $::env(CHECK_LIBERTY)
set name    view_liberty_$::env(CHECK_CORNER)

start_check $name

# Each warning fails the check, because a timing group whose related pin is
# missing is dropped with a warning only.
set read_error ""
sta::redirect_string_begin
if {[catch {read_liberty $liberty} message]} {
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
# Arcs of the lane ports
# ============================================================================

# Expected arcs from core_clk
set cell [lindex [get_lib_cells */$design] 0]
if {$cell eq ""} {
    fail "no cell $design in $liberty"
    finish_check $name
}
set found {}
foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from ne "NULL" && [get_name $from] eq "core_clk"} {
        dict set found [get_name [$arc_set to]] [$arc_set role] 1
    }
}

set lane_ports {in_data 512 in_valid 16 out_data 512 out_valid 16}
set missing 0
dict for {bus width} $lane_ports {
    set roles [expr {[string match in_* $bus] ? {setup hold} : {{Reg Clk to Q}}}]
    for {set bit 0} {$bit < $width} {incr bit} {
        set port "$bus\[$bit\]"
        foreach role $roles {
            if {![dict exists $found $port $role]} {
                fail "$port has no $role arc from core_clk"
                incr missing
            }
        }
    }
}
note "[dict size $found] ports with arcs from core_clk, $missing lane port arcs missing"

finish_check $name
