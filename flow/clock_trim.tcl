source $::env(IBP_FLOW_DIR)/clock_arrivals.tcl

sta::worst_slack_cmd max
report_clock_arrivals "tree as built"
set registers {}
foreach pin [core_register_pins] {
  dict set registers [get_full_name $pin] 1
}

# Macros go on the register tree about IBP_MACRO_LEAD ps ahead of the
# registers that launch their inputs. Each hangs from a net of the nearest
# ungated launching register's branch through a buffer of its own placed at
# that net's driver, so the long wire to the macro's edge pin loads no trunk.
# The buffer and that wire are first reckoned at 35 ps at SS, and a macro that
# then arrives late moves one level up, in up to three rounds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set targets {}
set drivers {}
foreach entry $::ibp_macro_clocks {
  set name [lindex $entry 0]
  set macro [$block findInst $name]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set arrivals {}
  set nearest ""
  set best_distance inf
  lassign [[$macro getBBox] xMin] x
  set y [expr {([[$macro getBBox] yMin] + [[$macro getBBox] yMax]) / 2}]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {![dict exists $registers [get_full_name $pin]]} {
      continue
    }
    lappend arrivals [clock_arrival $pin max]
    if {![ungated $pin]} {
      continue
    }
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $pin
    }
  }
  set target [expr {[mean $arrivals] - $::env(IBP_MACRO_LEAD)}]
  dict set targets $name $target

  set chosen ""
  foreach step [clock_path $nearest] {
    set chosen $step
    if {[clock_arrival [lindex $step 1] max] + 35 <= $target + 10} {
      break
    }
  }
  lassign $chosen net driver
  dict set drivers $name $driver
  [$macro findITerm clk] connect [sta::sta_to_db_net $net]
  puts [format "clock_trim: %s from %s, target %.1f ps (%d launching registers, mean %.1f)" \
    $name [get_full_name $net] $target [llength $arrivals] [mean $arrivals]]
}

# buffers go in only once the parasitics know the new connections (EST-0104)
estimate_parasitics -placement
dict for {name driver} $drivers {
  lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] driver_x driver_y
  insert_buffer -buffer_cell $::env(IBP_MACRO_CLOCK_BUFFER) -load_pins [get_pins $name/clk] \
    -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
    -buffer_name macro_clock -net_name macro_clock_net
}
estimate_parasitics -placement
sta::worst_slack_cmd max

for {set round 0} {$round < 3} {incr round} {
  set moved 0
  dict for {name target} $targets {
    set pin [get_pins $name/clk]
    if {[clock_arrival $pin max] <= $target + 10} {
      continue
    }
    set buffer [[lindex [get_pins -of_objects [$pin net] -filter "direction == output"] 0] instance]
    set buffer_input [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
    set parent [lindex [clock_path $buffer_input] 1]
    if {$parent eq "" || [lindex $parent 2] eq "gated"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $buffer_input]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net [lindex $parent 0]]
    incr moved
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# a delay cell at the pin of a macro still more than 15 ps early
set delayed 0
dict for {name target} $targets {
  set pin [get_pins $name/clk]
  if {[clock_arrival $pin max] < $target - 15} {
    set macro [$block findInst $name]
    set pin_x [expr {[[$macro getBBox] xMin] / double($dbu) - 1.0}]
    set pin_y [expr {([[$macro getBBox] yMin] + [[$macro getBBox] yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(IBP_CLOCK_DELAY_CELL) -load_pins $pin -location [list $pin_x $pin_y] \
      -buffer_name macro_clock_delay -net_name macro_clock_delay_net
    incr delayed
  }
}
if {$delayed} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
dict for {name target} $targets {
  puts [format "clock_trim: %s clocked at %.1f ps for a target of %.1f" $name [clock_arrival [get_pins $name/clk] max] $target]
}
report_clock_arrivals "macros hung"

# Port registers more than IBP_PORT_BRANCH_LATE ps after their own mean at SS
# leave their leaf nets and hang, a group for each leaf, from the clock net
# two levels above that leaf through two buffers in series: one at the
# group's centroid and one halfway to that net's driver. The branch has the
# depth of the tree's own leaves but none of their load. cts.mk sets the
# variable; runs/fourth_route.rst and runs/closing_rebuild.rst have the trials.
if {[info exists ::env(IBP_PORT_BRANCH_LATE)] && $::env(IBP_PORT_BRANCH_LATE) ne ""} {
  set values {}
  foreach pin [port_register_pins] {
    lappend values [clock_arrival $pin max]
  }
  set port_mean [mean $values]
  set late [dict create]
  foreach pin [port_register_pins] {
    if {[clock_arrival $pin max] - $port_mean > $::env(IBP_PORT_BRANCH_LATE)} {
      dict lappend late [get_full_name [$pin net]] $pin
    }
  }
  set branches {}
  dict for {net_name pins} $late {
    set path [clock_path [lindex $pins 0]]
    if {[llength $path] < 3 || [lindex $path 2 2] eq "gated"} {
      puts "clock_trim: $net_name keeps its [llength $pins] late port registers, no buffer two levels up"
      continue
    }
    lassign [lindex $path 2] ancestor ancestor_driver
    set sx 0
    set sy 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / double([llength $pins]) / $dbu}]
    set cy [expr {$sy / double([llength $pins]) / $dbu}]
    lassign [[sta::sta_to_db_inst [$ancestor_driver instance]] getLocation] dx dy
    puts [format "clock_trim: %s: %d late port registers hung from %s (%.1f ps)" $net_name [llength $pins] \
      [get_full_name $ancestor] [clock_arrival $ancestor_driver max]]
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect [sta::sta_to_db_net $ancestor]
    }

    # a leaf whose sinks were all late goes, with its net
    set leaf_net [[ord::get_db_block] findNet $net_name]
    if {$leaf_net ne "NULL" && [llength [$leaf_net getITerms]] == 1} {
      set leaf_buffer [[lindex [$leaf_net getITerms] 0] getInst]
      puts "clock_trim: [$leaf_buffer getName] has no sink left and is removed"
      odb::dbInst_destroy $leaf_buffer
      odb::dbNet_destroy $leaf_net
    }
    lappend branches [list $pins $cx $cy [expr {($cx + $dx / double($dbu)) / 2}] [expr {($cy + $dy / double($dbu)) / 2}]]
  }
  estimate_parasitics -placement
  set n 0
  foreach branch $branches {
    lassign $branch pins cx cy mx my
    insert_buffer -buffer_cell $::env(IBP_MACRO_CLOCK_BUFFER) -load_pins $pins -location [list $cx $cy] \
      -buffer_name port_clock_leaf_$n -net_name port_clock_leaf_net_$n
    estimate_parasitics -placement
    set leaf [lindex [get_cells port_clock_leaf_${n}*] 0]
    set input [lindex [get_pins -of_objects $leaf -filter "direction == input"] 0]
    insert_buffer -buffer_cell $::env(IBP_MACRO_CLOCK_BUFFER) -load_pins $input -location [list $mx $my] \
      -buffer_name port_clock_mid_$n -net_name port_clock_mid_net_$n
    estimate_parasitics -placement
    incr n
  }
  report_clock_arrivals "port branches"
}

# ring_clk drives about a hundred registers through a tree of two levels,
# about 325 ps ahead of clk_core's registers at SS in run r8's estimate. Shift runs both
# clocks in phase, and its hold then failed by 299 ps from ring_clk registers
# into clk_core synchronizers. A chain of delay buffers at the root of ring_clk
# brings its registers' mean to clk_core's. Functional ring ports count from
# ring_clk's own mean, so they move with it.
proc ring_gap {} {
  sta::worst_slack_cmd max
  set ring {}
  foreach pin [clock_register_pins ring_clk] {
    set arrival [clock_arrival $pin max]
    if {$arrival ne ""} {
      lappend ring $arrival
    }
  }
  return [expr {[register_mean max] - [mean $ring]}]
}
proc ring_port_loads {} {
  set net [[[ord::get_db_block] findBTerm ring_clk] getNet]
  return [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
}
set ring_root [ring_port_loads]
lassign [[sta::sta_to_db_inst [[lindex $ring_root 0] instance]] getLocation] root_x root_y
set root_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
set gap [ring_gap]
puts [format "clock_trim: %d ring_clk registers %.1f ps ahead of clk_core's at SS" \
  [llength [clock_register_pins ring_clk]] $gap]
# one buffer first, to learn its delay, then as many as the gap holds
set added 0
set step 0
while {$gap > 15 && $added < 40} {
  set count 1
  if {$step > 0} {
    set count [expr {max(1, int($gap / $step))}]
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(IBP_RING_DELAY_CELL) -load_pins [ring_port_loads] -location $root_location \
      -buffer_name ring_clk_delay -net_name ring_clk_delay_net
  }
  incr added $count
  estimate_parasitics -placement
  set new_gap [ring_gap]
  set step [expr {($gap - $new_gap) / $count}]
  set gap $new_gap
}
puts [format "clock_trim: %d delay buffers at the root of ring_clk, its registers then %.1f ps ahead of clk_core's" \
  $added $gap]

# A register or latch that the tree left at the end of a long wire gets a
# buffer of its own beside it. In run r8 two lockup latches read 99 and 80 ps
# of clock slew here at SS, where every other register read 58 ps or less,
# and one of them failed the 60 ps clock slew limit at TT after routing.
set slow_sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[$pin instance] cell] ne "" && [[[$pin instance] cell] name] eq $::env(IBP_MACRO_MASTER)} {
    continue
  }
  if {[get_property $pin slew_max] > $::env(IBP_CLOCK_SINK_SLEW)} {
    lappend slow_sinks $pin
  }
}
foreach pin $slow_sinks {
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] sink_x sink_y
  puts [format "clock_trim: %s at %.1f ps of clock slew gets a buffer" [get_full_name $pin] [get_property $pin slew_max]]
  insert_buffer -buffer_cell $::env(IBP_CLOCK_SINK_BUFFER) -load_pins $pin \
    -location [list [expr {$sink_x / double($dbu)}] [expr {$sink_y / double($dbu)}]] \
    -buffer_name clock_sink_buffer -net_name clock_sink_buffer_net
}
if {[llength $slow_sinks]} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
