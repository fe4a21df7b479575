# bad input for scripts/layout_figures.tcl: one scan lockup latch moved 60 um
# from its launching flop, as run r14's stitching placed some of them
#   openroad -exit -db GOOD.odb tests/cases/latch_moved.tcl   (writes $env(BAD_DB))
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    # towards the far side of the core, so that the move stays inside it
    set step [expr {60 * $dbu}]
    set x [expr {$x - [$core xMin] > [$core xMax] - $x ? $x - $step : $x + $step}]
    $inst setLocation $x $y
    puts "moved [$inst getName] by 60 um"
    break
  }
}
write_db $::env(BAD_DB)
