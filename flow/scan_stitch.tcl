# spare registers are created first, so that they join the chains
source $::env(IBP_FLOW_DIR)/spares.tcl

set block [ord::get_db_block]

# the clock port behind a clock net, through clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# scan flops with their places and clock roots
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  lappend flops [list $x $y $inst [clock_root $clock_net] $clock_net]
}

# sixteen vertical strips of equal flop count, west to east, so that chain
# lengths differ by one flop at most
set chains 16
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set latches 0
set description {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]

  # Flops on one clock net (a clock gate's output, or the free net of a
  # clock) stay together, since the tree builder can clock gated and free
  # branches far apart. The groups follow their mean height, and each snakes
  # up or down the strip in turn, with a lockup latch between groups.
  set groups [dict create]
  foreach entry $strip {
    dict lappend groups [list [lindex $entry 3] [[lindex $entry 4] getName]] $entry
  }
  set keyed {}
  dict for {key members} $groups {
    set sum 0
    foreach entry $members {
      incr sum [lindex $entry 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $key]
  }
  set order {}
  set upward 1
  foreach item [lsort -integer -index 0 $keyed] {
    set members [dict get $groups [lindex $item 1]]
    if {$upward} {
      lappend order {*}[lsort -integer -index 1 $members]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $members]
    }
    set upward [expr {!$upward}]
  }

  # A synchronizer's first stage must feed its second stage alone, so it may
  # neither end the chain nor drive a lockup latch. Where it would, it moves
  # one place earlier within its clock group.
  for {set i 0} {$i < [llength $order]} {incr i} {
    set name [[lindex $order $i 2] getName]
    set last [expr {$i == [llength $order] - 1}]
    if {![string match *sync.stage1_q* $name]} {
      continue
    }
    if {$last && $i > 0} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    } elseif {!$last && [lindex $order $i 4] ne [lindex $order [expr {$i + 1}] 4] && $i > 0} {
      set order [lreplace $order [expr {$i - 1}] $i [lindex $order $i] [lindex $order [expr {$i - 1}]]]
    }
  }

  set previous [$block findNet "scan_in\[$chain\]"]
  set previous_clock ""
  set elements {}
  foreach entry $order {
    lassign $entry x y inst root clock_net
    set scan_input [$inst findITerm SI]
    $scan_input disconnect

    # a lockup latch, open while the launching clock is low, where the chain
    # passes from one clock net to another. It stands at the launching flop,
    # among the other sinks of the clock net it hangs on: placed at the next
    # group's first flop instead, some latches in run r14 stood 45 to 76 um
    # from the rest of their leaf net, and two read 92.5 ps of clock-pin
    # slew at TT on the routes.
    if {$previous_clock ne "" && $clock_net ne [lindex $previous_clock 1]} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [lindex $previous_clock 1]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}$previous_location
      $latch setPlacementStatus PLACED
      lappend elements [list [$latch getName] lockup [lindex $previous_clock 0] [[lindex $previous_clock 1] getName]]
      incr latches
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_clock [list $root $clock_net]
    set previous_location [list $x $y]
    lappend elements [list [$inst getName] flop $root [$clock_net getName]]
  }
  lappend description [list $chain [llength $order] $elements]

  # the scan output port was tied low in the RTL until now
  set output [$block findBTerm "scan_out\[$chain\]"]
  set output_net [$output getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach term [$tie getITerms] {
      if {[[$term getMTerm] getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  lassign [[lindex $order end 2] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan_stitch: chain $chain, [llength $order] flops"
}
puts "scan_stitch: $total flops in $chains chains, $latches lockup latches"

# scan description for chip test: elements from scan_in to scan_out, each
# flop inverting (SDFH has QN only), lockup latches not
set file [open $::env(RESULTS_DIR)/holme_ibp_scan.json w]
puts $file "\{\n  \"design\": \"holme_ibp\",\n  \"scan_enable\": \"scan_en\",\n  \"test_mode\": \"test_mode\","
puts $file "  \"shift\": \{\"scan_en\": 1, \"test_mode\": 1\},\n  \"capture\": \{\"scan_en\": 0, \"test_mode\": 1\},"
puts $file "  \"flop_output\": \"inverting\",\n  \"chains\": \["
set chain_texts {}
foreach entry $description {
  lassign $entry chain length elements
  set element_texts {}
  foreach element $elements {
    lassign $element name kind root net
    set name [string map {\\\[ \[ \\\] \] \" \\\"} $name]
    set net [string map {\\\[ \[ \\\] \] \" \\\"} $net]
    lappend element_texts [format {      {"name": "%s", "kind": "%s", "clock": "%s", "clock_net": "%s"}} $name $kind $root $net]
  }
  lappend chain_texts [format "    \{\"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d, \"elements\": \[\n%s\n    \]\}" \
    $chain $chain $length [join $element_texts ",\n"]]
}
puts $file [join $chain_texts ",\n"]
puts $file "  \]\n\}"
close $file
