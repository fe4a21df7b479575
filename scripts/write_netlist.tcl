# usage: NETLIST=OUT.v openroad -exit -no_splash -db DESIGN.odb scripts/write_netlist.tcl

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "write_netlist: no database loaded"
  exit 1
}

# taps, fill and decap have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "write_netlist: [llength [$block getInsts]] instances in [$block getName], [llength $physical] physical-only masters left out"
