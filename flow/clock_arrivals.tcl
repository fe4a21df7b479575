# rising edge, latest at SS with max and earliest at FF with min
proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# clock pins of one clock's registers, clock gates and macros aside
proc clock_register_pins {clock} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[$pin instance] cell]
    if {[string match ICG* [$master name]] || [$master name] eq $::env(IBP_MACRO_MASTER)} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL" && [lindex [split [$path tag]] 3] ne $clock} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc core_register_pins {} {
  return [clock_register_pins clk_core]
}

proc port_register_pins {} {
  set inputs {}
  set outputs {}
  foreach pattern $::env(IBP_PORT_GROUPS) {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  set names {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    dict set names [get_full_name [$pin instance]] 1
  }
  set pins {}
  foreach pin [core_register_pins] {
    if {[dict exists $names [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The clk_core registers that end a timed path from an input port or start
# one to an output port, clock ports aside, under the constraints read. With
# the func constraints these are the specification's port registers, and the
# rule follows every exception, so no list of names can drift from it. The
# output ports are traced one at a time, because get_fanin on all of them at
# once crashed OpenROAD.
proc timed_port_register_pins {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set names [dict create]
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      if {[$path_end is_check] && [get_name [$path_end target_clk]] eq "clk_core"} {
        dict set names [get_full_name [[$path_end pin] instance]] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      if {[$start is_top_level_port]} {
        continue
      }
      foreach path_end [find_timing_paths -from $start -to $port -path_delay max -group_path_count 1] {
        if {[$path_end is_output_delay] && [get_name [$path_end target_clk]] eq "clk_core"} {
          dict set names [get_full_name [$start instance]] 1
        }
      }
    }
  }
  set pins {}
  foreach pin [core_register_pins] {
    if {[dict exists $names [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock nets from the pin up to the root, each with its driver's output pin.
# The walk stops at the first driver that is no buffer, such as a clock gate,
# and that step is marked gated.
proc clock_path {pin} {
  set path {}
  while {1} {
    set net [$pin net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set driver [lindex $drivers 0]
    if {![string match BUF* [get_property [$driver instance] ref_name]]} {
      lappend path [list $net $driver gated]
      break
    }
    lappend path [list $net $driver]
    set pin [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]
  }
  return $path
}

proc ungated {pin} {
  return [expr {[lindex [clock_path $pin] end 2] ne "gated"}]
}

proc register_mean {side} {
  set all {}
  foreach pin [core_register_pins] {
    set arrival [clock_arrival $pin $side]
    if {$arrival ne ""} {
      lappend all $arrival
    }
  }
  return [mean $all]
}

proc report_clock_arrivals {label} {
  sta::worst_slack_cmd max
  foreach side {max min} corner {SS FF} {
    set all {}
    set unclocked {}
    foreach pin [core_register_pins] {
      set arrival [clock_arrival $pin $side]
      if {$arrival eq ""} {
        lappend unclocked [get_full_name $pin]
      } else {
        lappend all $arrival
      }
    }
    set ports {}
    foreach pin [port_register_pins] {
      lappend ports [clock_arrival $pin $side]
    }
    if {[llength $unclocked]} {
      puts "clock_trim: [llength $unclocked] registers with no clock arrival, such as [lrange $unclocked 0 2]"
    }
    set centre [mean $all]
    set port_centre [mean $ports]
    puts [format "clock_trim: %s at %s, %d registers %.1f to %.1f ps, mean %.1f" \
      $label $corner [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $centre]
    puts [format "clock_trim: %s at %s, %d port registers %+.1f to %+.1f ps from the mean, %+.1f to %+.1f from their own" \
      $label $corner [llength $ports] \
      [expr {[tcl::mathfunc::min {*}$ports] - $centre}] [expr {[tcl::mathfunc::max {*}$ports] - $centre}] \
      [expr {[tcl::mathfunc::min {*}$ports] - $port_centre}] [expr {[tcl::mathfunc::max {*}$ports] - $port_centre}]]
  }
}

proc report_stage_figures {label} {
  report_clock_arrivals $label
  puts [format "stage_figures: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]

  set cells 0
  set buffers 0
  set slvt 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "stage_figures: %s %d cells (%d buffers), %.1f%% SLVT, area %.0f um2" $label \
    $cells $buffers [expr {100.0 * $slvt / $cells}] $area]
}
