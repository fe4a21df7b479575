# bad input for scripts/layout_figures.tcl: every other LVT and RVT logic cell
# swapped for its SLVT twin
#   openroad -exit -db GOOD.odb tests/cases/slvt_swap.tcl   (writes $env(BAD_DB))
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [incr index] % 2 == 0} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(BAD_DB)
