# held design, read as the route reads it
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IBP_HELD_DEF)
set block [ord::get_db_block]

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# pin access alone
set start [clock seconds]
pin_access
puts "pin_access_scan: pin access in [expr {[clock seconds] - $start}] s"
set start [clock seconds]

# Only the windows of 7 by 7 gcells of the detailed route's first pass are
# checked. A held wire that lies whole in one of them and touches a pin there
# stops the route (DRT-1231) when none of the pin's access points is inside
# that window.
proc window_lows {origins limit} {
  set lows {}
  for {set i 0} {$i < [llength $origins]} {incr i 7} {
    lappend lows [lindex $origins $i]
  }
  return [list $lows $limit]
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
set columns [window_lows [$grid getGridX] [$die xMax]]
set rows [window_lows [$grid getGridY] [$die yMax]]

proc window_span {windows low high} {
  lassign $windows lows limit
  set first [lsearch -bisect -integer $lows $low]
  set last [lsearch -bisect -integer $lows $high]
  if {$first > 0 && [lindex $lows $first] == $low} {
    incr first -1
  }
  return [list $first $last]
}

proc window_bounds {windows index} {
  lassign $windows lows limit
  set high [lindex $lows [expr {$index + 1}]]
  if {$high eq ""} {
    set high $limit
  }
  return [list [lindex $lows $index] $high]
}

proc window_holding {windows low high} {
  set index [lsearch -bisect -integer [lindex $windows 0] $low]
  if {$high > [lindex [window_bounds $windows $index] 1]} {
    return -1
  }
  return $index
}

# Tcl cannot read a pin's access points by class of instance, so a class is
# taken to start at the lowest preferred access point of its instances. The
# router writes the classes of a pin one after another.
set pin_points [dict create]
foreach point [$block getAccessPoints] {
  set mpin [$point getMPin]
  if {$mpin ne "NULL"} {
    dict lappend pin_points $mpin [concat [$point getId] [$point getPoint]]
  }
}
set class_start [dict create]
foreach iterm [$block getITerms] {
  set class [[$iterm getInst] getPinAccessIdx]
  foreach point [$iterm getPrefAccessPoints] {
    set mpin [$point getMPin]
    if {![dict exists $class_start $mpin $class] || [$point getId] < [dict get $class_start $mpin $class]} {
      dict set class_start $mpin $class [$point getId]
    }
  }
}
set class_points [dict create]
dict for {mpin points} $pin_points {
  set starts {}
  if {[dict exists $class_start $mpin]} {
    dict for {class id} [dict get $class_start $mpin] {
      lappend starts [list $id $class]
    }
  }
  set starts [lsort -integer -index 0 $starts]
  foreach point [lsort -integer -index 0 $points] {
    lassign $point id x y
    set class -1
    foreach pair $starts {
      if {$id >= [lindex $pair 0]} {
        set class [lindex $pair 1]
      }
    }
    if {$class >= 0} {
      dict lappend class_points [list $mpin $class] [list $x $y]
    }
  }
}

# pin parts out of reach
set suspects [dict create]
set checked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    # macro pins have no preferred access point to find a class by
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    incr checked
    set transform [$inst getTransform]
    lassign [$inst getLocation] origin_x origin_y
    set class [$inst getPinAccessIdx]
    set shapes {}
    set points {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      if {[dict exists $class_points [list $mpin $class]]} {
        foreach point [dict get $class_points [list $mpin $class]] {
          lappend points [list [expr {$origin_x + [lindex $point 0]}] [expr {$origin_y + [lindex $point 1]}]]
        }
      }
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set low [odb::new_Point [$box xMin] [$box yMin]]
        set high [odb::new_Point [$box xMax] [$box yMax]]
        $transform apply $low
        $transform apply $high
        lappend shapes [list [$layer getName] \
          [expr {min([$low getX], [$high getX])}] [expr {min([$low getY], [$high getY])}] \
          [expr {max([$low getX], [$high getX])}] [expr {max([$low getY], [$high getY])}]]
      }
    }
    set windows [dict create]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      lassign [window_span $columns $x0 $x1] first_column last_column
      lassign [window_span $rows $y0 $y1] first_row last_row
      for {set i $first_column} {$i <= $last_column} {incr i} {
        for {set j $first_row} {$j <= $last_row} {incr j} {
          dict lappend windows [list $i $j] $shape
        }
      }
    }
    if {[dict size $windows] < 2} {
      continue
    }
    dict for {window parts} $windows {
      lassign [window_bounds $columns [lindex $window 0]] x_low x_high
      lassign [window_bounds $rows [lindex $window 1]] y_low y_high
      set reached 0
      foreach point $points {
        lassign $point x y
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        dict lappend suspects $net [list $iterm $window $parts]
      }
    }
  }
}
puts "pin_access_scan: $checked pins of held nets, [dict size $suspects] nets with a pin part out of reach"

# held wires whole in such a window
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set released [dict create]
dict for {net entries} $suspects {
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path] && ![dict exists $released [$net getName]]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      set column [window_holding $columns $x0 $x1]
      set row [window_holding $rows $y0 $y1]
      if {$column < 0 || $row < 0} {
        continue
      }
      foreach entry $entries {
        lassign $entry iterm window parts
        if {$window ne [list $column $row]} {
          continue
        }
        foreach part $parts {
          lassign $part layer px0 py0 px1 py1
          if {$layer in $layers && $x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            dict set released [$net getName] "no access point at $pin"
          }
        }
      }
    }
  }
}

# nets to release
if {[dict size $released]} {
  set released_file [open $::env(IBP_RELEASED) w]
  foreach name [lsort [dict keys $released]] {
    puts "pin_access_scan: $name is to be routed again, since [dict get $released $name]"
    puts $released_file "$name\t[dict get $released $name]"
  }
  close $released_file
}
puts "pin_access_scan: [dict size $released] nets released in [expr {[clock seconds] - $start}] s"
