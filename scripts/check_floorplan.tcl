# usage: openroad -exit -db PLACED.odb scripts/check_floorplan.tcl
# settings are read from flow/floorplan.mk unless FLOW_CONFIG names another file

set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/floorplan.mk"}]
set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_floorplan: FAIL no database loaded"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set checks 0
proc judge {ok what} {
  global failures checks
  incr checks
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

# utilization: cells, taps and macros over the core
set cell_area 0.0
set slvt 0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } else {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set target [dict get $settings IBP_UTILIZATION]
set tolerance [dict get $settings IBP_UTILIZATION_TOLERANCE]
set utilization [expr {100.0 * $cell_area / $core_area}]
judge [expr {abs($utilization - $target) <= $tolerance}] \
  "utilization [format %.1f $utilization]% of a [format %.0f $core_area] um2 core, target $target +- $tolerance"
judge [expr {abs([$core dx] / double([$core dy]) - 1.6) <= 0.01}] \
  "core outline [um [$core dx]] x [um [$core dy]] um, aspect [format %.3f [expr {[$core dx] / double([$core dy])}]] against 1.6"
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
judge [expr {$slvt_share <= 25.0}] "SLVT [format %.1f $slvt_share]% of $cells cells, at most 25%"

# macros: one row of five facing pairs, ends flush, equal channels
judge [expr {[llength $macros] == 10}] "[llength $macros] macros, expected 10"
set row {}
foreach macro $macros {
  lassign [$macro getLocation] x y
  lappend row [list $x $y $macro]
}
set row [lsort -integer -index 0 $row]
set heights [lsort -unique [lmap entry $row {lindex $entry 1}]]
judge [expr {[llength $heights] == 1}] "macros in one row (origins at y [lmap h $heights {um $h}])"
set index 0
set channels {}
set previous_right ""
foreach entry $row {
  set macro [lindex $entry 2]
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  set expected [expr {$index % 2 ? "MX" : "R180"}]
  judge [expr {$orientation eq $expected}] "[$macro getName] orientation $orientation, expected $expected"
  judge [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "[$macro getName] fixed ([$macro getPlacementStatus])"
  if {$previous_right ne ""} {
    set gap [expr {[$box xMin] - $previous_right}]
    if {$index % 2} {
      lappend channels $gap
    } else {
      judge [expr {$gap == 0}] "back-to-back macros abut before [$macro getName] (gap [um $gap] um)"
    }
  }
  set previous_right [$box xMax]
  incr index
}
if {[llength $row]} {
  set first [[lindex $row 0 2] getBBox]
  set last [[lindex $row end 2] getBBox]
  judge [expr {[$first xMin] == [$core xMin]}] "west macro flush with the core ([um [expr {[$first xMin] - [$core xMin]}]] um)"
  judge [expr {[$last xMax] == [$core xMax]}] "east macro flush with the core ([um [expr {[$core xMax] - [$last xMax]}]] um)"
}
set widths [lsort -unique -integer $channels]
set wanted [expr {([$core dx] / $dbu - 167.2) / 5}]
judge [expr {[llength $widths] == 1 && abs([lindex $widths 0] / $dbu - $wanted) < 0.002}] \
  "channel widths [lmap w $widths {um $w}] um, expected [format %.3f $wanted] um"
judge [expr {[llength $widths] && [lindex $widths 0] / $dbu >= 9.0}] "channels at least 9 um wide"

# pins by edge, fill bus at equal heights
set north {fe_* pr_*}
set misplaced {}
set fill_heights [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box ""
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
  }
  if {$box eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  if {[string match fill_in_* $name]} {
    set side west
    set ok [expr {[$box xMin] == [$die xMin]}]
    dict set fill_heights [string map {fill_in_ ""} $name] in [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[string match fill_out_* $name]} {
    set side east
    set ok [expr {[$box xMax] == [$die xMax]}]
    dict set fill_heights [string map {fill_out_ ""} $name] out [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[string match fe_* $name] || [string match pr_* $name]} {
    set side north
    set ok [expr {[$box yMax] == [$die yMax]}]
  } else {
    set side south
    set ok [expr {[$box yMin] == [$die yMin]}]
  }
  if {!$ok} {
    lappend misplaced "$name off the $side edge"
  }
}
judge [expr {[llength $misplaced] == 0}] "pins on their edges ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"
set uneven {}
dict for {bit sides} $fill_heights {
  if {![dict exists $sides in] || ![dict exists $sides out] || [dict get $sides in] != [dict get $sides out]} {
    lappend uneven $bit
  }
}
judge [expr {[dict size $fill_heights] == 529 && [llength $uneven] == 0}] \
  "fill bus pins at equal heights west and east ([dict size $fill_heights] bits, [llength $uneven] uneven)"
set fill_top [expr {[$die yMin] + 0.55 * [$die dy]}]
set high 0
dict for {bit sides} $fill_heights {
  if {[dict exists $sides in] && [dict get $sides in] > $fill_top} {
    incr high
  }
}
judge [expr {$high == 0}] "fill bus pins in the southern part ($high above [um $fill_top] um)"

# keep-outs: no row and no cell in a macro halo, no short row beside a macro
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set channel_row [expr {[llength $widths] ? [lindex $widths 0] - 2 * $halo_x : 0}]
set site_slack [expr {round(0.108 * $dbu)}]
set intruding 0
set short_rows 0
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  set length [$box dx]
  set beside 0
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo_x && [$box xMin] < [$macro_box xMax] + $halo_x \
        && [$box yMax] > [$macro_box yMin] - $halo_y && [$box yMin] < [$macro_box yMax] + $halo_y} {
      incr intruding
    }
    if {[$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin]} {
      set beside 1
    }
  }
  # channel rows lose up to a site at each end to the site grid
  if {$beside && $length < round(14.0 * $dbu) && abs($length - $channel_row) > $site_slack} {
    incr short_rows
  }
}
judge [expr {$intruding == 0}] "no row inside a macro halo ($intruding)"
judge [expr {$short_rows == 0}] "no row under 14 um beside a macro other than the channel rows ($short_rows)"
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo_x && [$box xMin] < [$macro_box xMax] + $halo_x \
        && [$box yMax] > [$macro_box yMin] - $halo_y && [$box yMin] < [$macro_box yMax] + $halo_y} {
      incr crowded
    }
  }
}
judge [expr {$crowded == 0}] "no cell inside a macro halo ($crowded)"

# scan chains: each runs from its scan_in to its scan_out through buffers,
# lockup latches and scan inputs, and lengths agree within 2%
proc next_in_chain {net depth} {
  if {$depth > 12} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list end $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|HB|DLL)} $master] && $pin in {A D}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_in_chain [$output getNet] [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set step [next_in_chain $net 0]
    if {$step eq ""} {
      break
    }
    lassign $step kind object
    if {$kind eq "end"} {
      set ended [expr {[$object getName] eq "scan_out\[$chain\]"}]
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  if {!$ended} {
    lappend broken $chain
  }
}
judge [expr {[llength $broken] == 0}] "16 scan chains from scan_in to scan_out (broken: $broken)"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
judge [expr {$shortest > 0 && ($longest - $shortest) <= 0.02 * $shortest}] "chain lengths $shortest to $longest flops, within 2%"
judge [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] "all $scan_flops scan flops on a chain ([tcl::mathop::+ {*}$lengths] found)"

# routing layers: signals on M1 to M7, supply up to M9
set tech [ord::get_db_tech]
judge [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], expected M7"
set top_level [[$tech findLayer M7] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
judge [expr {$high_pins == 0}] "no signal pin above M7 ($high_pins)"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach {layer} [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
      if {$layer in {M8 M9}} {
        incr high_wires
      }
    }
  }
}
judge [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires)"
foreach name {VDD VSS} {
  set layers {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  judge [expr {"M8" in $layers && "M9" in $layers}] "$name straps on M8 and M9"
}

puts "check_floorplan: $checks checks, $failures failed"
exit [expr {$failures ? 1 : 0}]
