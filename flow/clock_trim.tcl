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
    -buffer_name macro_clock -net_name macro_clock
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
      -buffer_name macro_clock_delay -net_name macro_clock_delay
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
