# bump array: 50 um pitch, VDD and VSS alternating, one row centred on the
# macro row and one column on the die centre. Returns {net x y} in um for
# every bump whose 16 um pad reaches the die.
proc bump_sites {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set left [expr {[$die xMin] / $dbu}]
  set right [expr {[$die xMax] / $dbu}]
  set bottom [expr {[$die yMin] / $dbu}]
  set top [expr {[$die yMax] / $dbu}]
  set centre_x [expr {($left + $right) / 2}]
  set macro_y ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      set macro_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set sites {}
  for {set column -5} {$column <= 5} {incr column} {
    for {set row -5} {$row <= 5} {incr row} {
      set x [expr {$centre_x + 50.0 * $column}]
      set y [expr {$macro_y + 50.0 * $row}]
      if {$x + 8.0 < $left || $x - 8.0 > $right || $y + 8.0 < $bottom || $y - 8.0 > $top} {
        continue
      }
      lappend sites [list [expr {($column + $row) % 2 ? "VSS" : "VDD"}] $x $y]
    }
  }
  return $sites
}

# the M9 strap boxes of a net
proc top_straps {block net_name} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps $box
      }
    }
  }
  return $straps
}
