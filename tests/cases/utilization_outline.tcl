# ----------------------------------------------------------------------------
# utilization_outline.tcl : die widened after placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 2700}] [$die yMax]
$block setDieArea $wider
