set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {($die_left + $die_right) / 2}]

# bus members in index order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc place_on_edge {name layer x y} {
  if {$layer in {M4 M6}} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.2 0.032} -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.032 0.2} -force_to_die_boundary
  }
}

# north edge, fetch requests west of centre and predictions east of it
set pitch 0.192
set requests {}
foreach pattern {fe_valid fe_redirect fe_kind* fe_ckpt* fe_record* fe_pc*} {
  lappend requests {*}[ports_matching $pattern]
}
set x [expr {$centre_x - 1.0 - $pitch * [llength $requests]}]
foreach name $requests {
  place_on_edge $name M5 $x $die_top
  set x [expr {$x + $pitch}]
}
set predictions {}
foreach pattern {fe_ready fe_redirect_ready pr_valid pr_hit pr_conf* pr_ckpt* pr_record* pr_target*} {
  lappend predictions {*}[ports_matching $pattern]
}
set x [expr {$centre_x + 1.0}]
foreach name $predictions {
  place_on_edge $name M5 $x $die_top
  set x [expr {$x + $pitch}]
}

# fill bus at equal heights west and east, alternating M4 and M6
set fill_in [concat fill_in_valid [ports_matching fill_in_data*]]
set fill_out [concat fill_out_valid [ports_matching fill_out_data*]]
set fill_pitch 0.096
set y [expr {$die_bottom + 14.0}]
foreach input $fill_in output $fill_out {
  set layer [expr {[lsearch -exact $fill_in $input] % 2 ? "M6" : "M4"}]
  place_on_edge $input $layer $die_left $y
  place_on_edge $output $layer $die_right $y
  set y [expr {$y + $fill_pitch}]
}

# south edge, one slot per 0.192 um
set slot_origin [expr {$die_left + 1.0}]
array unset ::pin_slot_taken

# each scan chain runs in one of sixteen vertical strips, with its input and
# output at the foot of the strip
set strip [expr {($die_right - $die_left) / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  set slot [expr {int((($chain + 0.5) * $strip - 1.0) / $pitch)}]
  place_on_edge "scan_in\[$chain\]" M5 [expr {$slot_origin + $slot * $pitch}] $die_bottom
  place_on_edge "scan_out\[$chain\]" M5 [expr {$slot_origin + ($slot + 1) * $pitch}] $die_bottom
  set ::pin_slot_taken($slot) 1
  set ::pin_slot_taken([expr {$slot + 1}]) 1
}

# clocks and resets at the centre, then the other groups outward
proc next_free {slot step} {
  while {[info exists ::pin_slot_taken($slot)]} {
    incr slot $step
  }
  set ::pin_slot_taken($slot) 1
  return $slot
}
set centre_slot [expr {int(($centre_x - $die_left - 1.0) / $pitch)}]
set east_slot $centre_slot
set west_slot [expr {$centre_slot - 1}]
foreach name {clk_core rst_n ring_clk ring_rst_n} {
  set east_slot [next_free $east_slot 1]
  place_on_edge $name M5 [expr {$slot_origin + $east_slot * $pitch}] $die_bottom
}

set west_group {}
foreach pattern {pf_valid pf_ready pf_line* rt_valid rt_ready rt_record* rt_target*} {
  lappend west_group {*}[ports_matching $pattern]
}
foreach name $west_group {
  set west_slot [next_free $west_slot -1]
  place_on_edge $name M5 [expr {$slot_origin + $west_slot * $pitch}] $die_bottom
}

set east_group {}
foreach pattern {ring_in_valid ring_in_write ring_in_ack ring_in_addr* ring_in_data* ring_out_valid ring_out_write ring_out_ack ring_out_addr* ring_out_data* tck tms tdi tdo trst_n scan_en test_mode} {
  lappend east_group {*}[ports_matching $pattern]
}
foreach name $east_group {
  set east_slot [next_free $east_slot 1]
  place_on_edge $name M5 [expr {$slot_origin + $east_slot * $pitch}] $die_bottom
}
