# bad input for scripts/clock_insertion.tcl: the clock pin of one checkpoint
# clock gate left unconnected, as the tree builder once did
#   openroad -exit -db GOOD.odb tests/cases/unclocked_gate.tcl   (writes $env(BAD_DB))
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_checkpoints.* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    puts "disconnected the clock pin of [$inst getName]"
    break
  }
}
write_db $::env(BAD_DB)
