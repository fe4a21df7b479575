# bad input for scripts/check_floorplan.tcl: the first macro turned to R0
#   openroad -exit -db GOOD.odb tests/cases/rotated_macro.tcl   (writes $env(BAD_DB))
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "rotated [$inst getName] to R0"
    break
  }
}
write_db $::env(BAD_DB)
