# bad input for scripts/layout_figures.tcl: the core cut by CORE_CUT_X of its
# width from the east and by CORE_CUT_Y of its height from the north
#   CORE_CUT_X=0.1 CORE_CUT_Y=0.1 openroad -exit -db GOOD.odb tests/cases/core_cut.tcl   (writes $env(BAD_DB))
set block [ord::get_db_block]
set core [$block getCoreArea]
set east [expr {[$core xMax] - round($::env(CORE_CUT_X) * [$core dx])}]
set north [expr {[$core yMax] - round($::env(CORE_CUT_Y) * [$core dy])}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $east $north]
set core [$block getCoreArea]
puts "core now [expr {[$core dx] / 1000.0}] x [expr {[$core dy] / 1000.0}] um"
write_db $::env(BAD_DB)
