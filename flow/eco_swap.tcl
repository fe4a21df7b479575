source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_4_eco_in.sdc
set block [ord::get_db_block]

# threshold swaps chosen by flow/eco.tcl, on the routes as the detailed route left them
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  # split on blanks, not as a Tcl list, which would drop the backslashes of
  # escaped names such as u_checkpoints.entry_history\[5112\]$_DFF_P_
  lassign [regexp -all -inline {\S+} $line] name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "eco_swap: $name is not a $old in the routed database"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  incr count
}
close $swaps

# every net of two or more pins keeps its wire
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "eco_swap: [llength $open] nets without wires after the swaps, such as [lrange $open 0 4]"
}
puts "eco_swap: $count threshold swaps applied, every net keeps its wire"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
