# ----------------------------------------------------------------------------
# check_slvt.tcl : SLVT share of the final cells
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

set limit_pct 28.0

start_check slvt
read_corner_views slow
read_db $check_database
apply_check_edit

# Cells by threshold flavour
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]
        || [string match DECAP* $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        fail "$name has no threshold flavour"
        continue
    }
    dict incr counts $flavour
}
# Share against the limit
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
    note [format "%-3s %7d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
note [format "SLVT %.1f%% of %d cells, limit %.0f%%" $share $cells $limit_pct]
if {$share > $limit_pct} {
    fail [format "SLVT share %.1f%% is over %.0f%%" $share $limit_pct]
}

finish_check slvt
