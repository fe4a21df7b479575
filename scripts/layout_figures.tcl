# usage: IBP_DB=DATABASE.odb openroad -exit scripts/layout_figures.tcl
# settings are read from flow/floorplan.mk unless FLOW_CONFIG names another file

source [file join [file dirname [info script]] database_setup.tcl]

set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/floorplan.mk"}]
set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {IBP_UTILIZATION IBP_UTILIZATION_TOLERANCE} {
  if {![dict exists $settings $name] || ![string is double -strict [dict get $settings $name]]} {
    setup_fail layout_figures "$name not found in $config_file"
  }
}

if {![info exists ::env(IBP_DB)] || ![file exists $::env(IBP_DB)]} {
  setup_fail layout_figures "no database at IBP_DB ([expr {[info exists ::env(IBP_DB)] ? $::env(IBP_DB) : "unset"}])"
}
read_db $::env(IBP_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc row {figure value target verdict} {
  global failures
  puts [format "| %-34s | %-22s | %-26s | %-7s |" $figure $value $target $verdict]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# cells by kind
set areas [dict create logic 0.0 tap 0.0 macro 0.0 fill 0.0]
set counts [dict create logic 0 tap 0 macro 0 fill 0]
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set kind macro
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind tap
  } else {
    set kind logic
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
if {[dict get $counts logic] == 0 || [dict get $counts macro] == 0} {
  setup_fail layout_figures "[dict get $counts logic] logic cells and [dict get $counts macro] macros in the database"
}

# The specification sets 52% on the placed design before the clock tree, from
# which the outline was sized. A database with its tree has grown by the tree
# and the repair, so its figure is reported only.
if {[$block findNet clk_core] eq "NULL"} {
  setup_fail layout_figures "no clk_core net"
}
set tree [clock_tree_built $block]

set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set used [expr {[dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]}]
set utilization [expr {100.0 * $used / $core_area}]
set target [dict get $settings IBP_UTILIZATION]
set tolerance [dict get $settings IBP_UTILIZATION_TOLERANCE]

puts "layout_figures: $::env(IBP_DB) [expr {$tree ? "after the clock tree" : "before the clock tree"}],\
  [dict get $counts logic] logic cells, [dict get $counts tap] taps, [dict get $counts macro] macros,\
  [dict get $counts fill] fill and decap cells left out"
puts [format "| %-34s | %-22s | %-26s | %-7s |" Figure Measured Target Verdict]
puts [format "| %-34s | %-22s | %-26s | %-7s |" [string repeat - 34] [string repeat - 22] [string repeat - 26] [string repeat - 7]]
row "core area" [format "%.0f um2" $core_area] "" ""
row "cells, taps and macros" [format "%.0f um2" $used] "" ""
if {$tree} {
  row "utilization after the tree" [format "%.1f%%" $utilization] "$target% +- $tolerance at placement" "report"
} else {
  row "utilization at placement" [format "%.1f%%" $utilization] "$target% +- $tolerance" \
    [expr {abs($utilization - $target) <= $tolerance ? "pass" : "FAIL"}]
}

# the site and row grid round the outline, so 1.6 holds to 0.01
set aspect [expr {[$core dx] / double([$core dy])}]
row "core outline" [format "%.2f x %.2f um" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]] "" ""
row "aspect ratio" [format "%.3f" $aspect] "1.6 +- 0.01" [expr {abs($aspect - 1.6) <= 0.01 ? "pass" : "FAIL"}]

# Taps, fill and decap are left out of the count. They have no logic function,
# and the flow takes them from the primary threshold voltage (LVT), so
# counting them would only dilute the share.
set share [expr {100.0 * $slvt / [dict get $counts logic]}]
row "SLVT share of logic cells" [format "%.1f%% (%d of %d)" $share $slvt [dict get $counts logic]] "at most 25%" \
  [expr {$share <= 25.0 ? "pass" : "FAIL"}]

# The specification (Test) has each scan lockup latch stand at its launching
# flop, among the other sinks of that flop's clock net. The launching flop is
# found from the latch's D pin back through single-input cells (hold buffers
# that repair puts on scan paths); the distance is between the two cells'
# centres, x plus y.
set latch_limit 10.0
set latches 0
set latch_worst -1.0
set latch_worst_name ""
set latch_over 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]] || [[$inst getMaster] getName] ne "DLLx1_ASAP7_75t_L"} {
    continue
  }
  incr latches
  set source $inst
  set pin D
  set launch ""
  for {set step 0} {$step < 50} {incr step} {
    set net [[$source findITerm $pin] getNet]
    if {$net eq "NULL"} {
      break
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1} {
      break
    }
    set source [lindex $drivers 0]
    set master [$source getMaster]
    if {[$master isSequential]} {
      set launch $source
      break
    }
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set pin [lindex $inputs 0]
  }
  if {$launch eq ""} {
    setup_fail layout_figures "no launching flop found behind [$inst getName]"
  }
  set a [$inst getBBox]
  set b [$launch getBBox]
  set distance [expr {(abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) \
    + abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax]))) / 2.0 / $dbu}]
  if {$distance > $latch_worst} {
    set latch_worst $distance
    set latch_worst_name "[$inst getName] from [$launch getName]"
  }
  if {$distance > $latch_limit} {
    incr latch_over
  }
}
if {$latches == 0} {
  setup_fail layout_figures "no scan lockup latch in the database"
}
row "lockup latch to launching flop" [format "%.1f um, %d of %d over" $latch_worst $latch_over $latches] \
  "at most $latch_limit um" [expr {$latch_over == 0 ? "pass" : "FAIL"}]
puts "layout_figures: farthest lockup latch $latch_worst_name, [format %.1f $latch_worst] um"

puts "layout_figures: $failures failed"
exit [expr {$failures ? 1 : 0}]
