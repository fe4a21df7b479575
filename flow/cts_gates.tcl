# The tree builder can leave a clock gate's clock pin unconnected (one of the
# 72 on this design), and its registers then go untimed. The gate joins the
# net of the nearest clock gate that kept its pin.
set block [ord::get_db_block]
set connected {}
set floating {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] eq "NULL"} {
    lappend floating $inst
  } else {
    lappend connected $inst
  }
}
foreach inst $floating {
  lassign [$inst getLocation] x y
  set best_distance inf
  foreach other $connected {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $other
    }
  }
  set net [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $net
  puts "cts_gates: [$inst getName] had no clock and joins [$net getName] at [$nearest getName]"
}
