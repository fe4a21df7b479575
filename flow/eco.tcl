# Second session of the routed stage, run through the flow's environment:
#   make -C $FLOW_HOME run RUN_SCRIPT=flow/eco.tcl ...
# It repairs what extraction showed on 5_4_eco_in.odb, routes the changes,
# and writes 5_route.odb and 5_route.sdc, from which the finishing stage goes on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_4_eco_in.sdc
source $::env(IBP_FLOW_DIR)/clock_arrivals.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(IBP_SDC_FILE)
set_propagated_clock [all_clocks]

# the parasitics that flow/eco_extract.tcl extracted from the same routes
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

# The incremental global route starts from the guides that the detailed
# route followed, renamed as the nets were. Without them it routed every net
# again.
read_guides $::env(RESULTS_DIR)/5_4_eco_in.guide

set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set margin_setup [expr {$::env(IBP_ECO_SETUP_MARGIN) * 1e-12}]
set margin_hold [expr {$::env(IBP_ECO_HOLD_MARGIN) * 1e-12}]

# cells as routed, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Port registers more than IBP_ECO_PORT_LATE ps after their own mean at SS
# get their clock buffers in the super-low threshold flavour, which keeps
# outline and pins, so every wire stands. The first round swaps the leaf
# buffers, and each later round the buffers one level further up for those
# still late. On run r13's routes the latest nine hung from six BUFx12
# leaves of 10 to 14 pins over long wires, and swapping those took them
# from +30.2 to +24.6 ps with setup and hold unchanged. A round stands only
# if the spread narrows at SS and FF and hold keeps its margin. Setup into a
# port register loses what its clock gains, which the swaps below repair.
proc eco_port_spread {side} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin [port_register_pins] {
    lappend values [clock_arrival $pin $side]
  }
  set centre [mean $values]
  return [list $centre [expr {[tcl::mathfunc::min {*}$values] - $centre}] [expr {[tcl::mathfunc::max {*}$values] - $centre}]]
}
proc eco_port_worst {} {
  lassign [eco_port_spread max] centre ss_early ss_late
  lassign [eco_port_spread min] - ff_early ff_late
  return [list $centre [tcl::mathfunc::max [expr {-$ss_early}] $ss_late [expr {-$ff_early}] $ff_late] \
    [format "%+.1f to %+.1f ps at SS, %+.1f to %+.1f at FF" $ss_early $ss_late $ff_early $ff_late]]
}
set port_swaps {}
if {$::env(IBP_ECO_REPAIR) && $::env(IBP_ECO_PORT_LATE) ne ""} {
  for {set level 0} {$level < 3} {incr level} {
    lassign [eco_port_worst] centre worst_before figures_before
    set buffers [dict create]
    foreach pin [port_register_pins] {
      if {[clock_arrival $pin max] - $centre <= $::env(IBP_ECO_PORT_LATE)} {
        continue
      }
      set step [lindex [clock_path $pin] $level]
      if {[llength $step] != 2} {
        continue
      }
      set inst [sta::sta_to_db_inst [[lindex $step 1] instance]]
      dict set buffers [$inst getName] $inst
    }
    set round {}
    dict for {name inst} $buffers {
      set master [$inst getMaster]
      if {![regexp {^(BUF\w+_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
        continue
      }
      $inst swapMaster $faster
      lappend round [list $inst $master]
    }
    if {![llength $round]} {
      break
    }
    lassign [eco_port_worst] - worst_after figures_after
    set setup_after [sta::worst_slack_cmd max]
    set hold_after [sta::worst_slack_cmd min]
    puts [format "eco: port registers over %s ps late, %d clock buffers %d levels above the registers swapped: %s, before %s; setup %.1f ps, hold %.1f ps" \
      $::env(IBP_ECO_PORT_LATE) [llength $round] $level $figures_after $figures_before [expr {$setup_after * 1e12}] \
      [expr {$hold_after * 1e12}]]
    if {$worst_after >= $worst_before || $hold_after < min($hold_before, $margin_hold)} {
      foreach swap $round {
        lassign $swap inst master
        $inst swapMaster $master
      }
      puts "eco: that round undone"
      break
    }
    lappend port_swaps {*}$round
  }
}

# IBP_ECO_REPAIR is 0 for no repair, 1 for threshold swaps alone, and 2 to
# size, buffer and route every wire again after them.
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {!$::env(IBP_ECO_REPAIR) || ($setup_before >= $margin_setup && $hold_before >= $margin_hold && !$electrical_before
    && ![llength $port_swaps])} {
  puts "eco: no repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Setup first by threshold swaps alone. The flavours of a cell share its
# outline and pins, so the routes stand as they are. In run r10 the swapped
# cells' nets lost their wires in the repair's own session (15 nets open
# after five swaps), so the swaps are written to a list, and
# flow/eco_swap.tcl applies them to the routed database in a session of its
# own.
#
# The swaps are chosen here on the extraction itself. repair_timing gives the
# nets it works on estimated parasitics, which read optimistic: on run r10's
# routes it read +24.7 ps after its swaps where the same swaps read -6.9 ps on
# the extraction, as sign-off did, and in a second round +54.5 ps against
# +7.0 ps. Here each endpoint below the margin has its worst path read, and
# the combinational cells on it are swapped to the super-low threshold
# flavour, one at a time, keeping a swap only if hold through the cell stays
# at or above the hold margin. Swapping a master keeps every net's extracted
# parasitics, which are read again at the end to report the figures.
proc eco_faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    return NULL
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
    return NULL
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$faster getName]]} {
      return NULL
    }
  }
  return $faster
}
proc eco_hold_slack {cell} {
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay min -through $cell -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}
# the data path's driving cells of a path end: the path objects do not
# outlive the next timing update, the instances do
proc eco_path_cells {path_end} {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set pins [$path pins]
  if {[lindex $pins 0] ne [$path_end pin]} {
    set pins [lreverse $pins]
  }
  set names {}
  foreach pin $pins {
    # a flop's path starts at its output pin, which counts; a port's or a
    # latch's at an input, which does not
    if {$pin eq $start} {
      if {![$pin is_top_level_port] && [$pin is_driver]} {
        lappend names [$pin instance]
      }
      break
    }
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      lappend names [$pin instance]
    }
  }
  return $names
}
set swap_kept 0
set swap_refused 0
set tried [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set cells {}
  set ends 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui $margin_setup] -sort_by_slack] {
    lappend cells {*}[eco_path_cells $path_end]
    incr ends
  }
  if {!$ends} {
    break
  }
  set progress 0
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $tried $name]} {
      continue
    }
    dict set tried $name 1
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    # registers, latches, clock gates, hold delay cells and macros keep theirs
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|HB)} [$master getName]] || [$master getType] ne "CORE"} {
      continue
    }
    set faster [eco_faster_master $master]
    if {$faster eq "NULL"} {
      continue
    }
    $inst swapMaster $faster
    if {[eco_hold_slack $cell] < $margin_hold} {
      $inst swapMaster $master
      incr swap_refused
    } else {
      incr swap_kept
      set progress 1
    }
  }
  set worst [sta::worst_slack_cmd max]
  puts [format "eco: swap round %d, %d endpoints below the margin, %d swaps kept and %d refused for hold so far, setup %.1f ps" \
    $round $ends $swap_kept $swap_refused [expr {$worst * 1e12}]]
  if {!$progress} {
    break
  }
}

# Hold and slew by swaps too. On run r11's routes, one scan path (a flop's QN
# straight into the next flop's SI, no cell between) missed hold by 0.25 ps at
# FF, and one SI pin read 320.4 ps of slew against 320. Neither path has a
# cell to swap but its flop and a hold delay cell: the cells of a hold miss's
# path, its launching flop included, go to a slower flavour, if setup through
# them keeps the margin, and the driver of a pin over its slew or capacitance
# limit to the faster, stronger one, if hold through it keeps the margin.
# Flops and hold delay cells keep their family (SDFHx1, DFFHQNx1, HB*xp67),
# which the flow already uses.
proc eco_flavour_master {master direction} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  set index [expr {[lsearch $order $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  set other [[ord::get_db] findMaster ${stem}[lindex $order $index]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
    return NULL
  }
  if {![regexp {^(SDFH|DFFHQN|HB)} [$master getName]]} {
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern [$other getName]]} {
        return NULL
      }
    }
  }
  return $other
}
proc eco_setup_slack {cell} {
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay max -through $cell -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}
proc eco_swappable {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[$inst getPlacementStatus] ne "NONE" && [[$inst getMaster] getType] eq "CORE"
    && ![regexp {^(DHL|DLL|ICG)} $name] && ![string match clkbuf* [$inst getName]]}]
}
set hold_swaps 0
set hold_ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
  -slack_max [sta::time_sta_ui $margin_hold] -sort_by_slack]
set hold_cells {}
foreach path_end $hold_ends {
  lappend hold_cells {*}[eco_path_cells $path_end]
}
foreach cell $hold_cells {
  set inst [sta::sta_to_db_inst $cell]
  if {![eco_swappable $inst]} {
    continue
  }
  set master [$inst getMaster]
  set slower [eco_flavour_master $master -1]
  if {$slower eq "NULL"} {
    continue
  }
  set hold_then [eco_hold_slack $cell]
  $inst swapMaster $slower
  if {[eco_setup_slack $cell] < $margin_setup || [eco_hold_slack $cell] <= $hold_then} {
    $inst swapMaster $master
  } else {
    incr hold_swaps
  }
}
set electrical_swaps 0
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
  if {[catch {get_pins $pin_name} pin] || $pin eq ""} {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {[get_property $pin direction] ne "output"} {
    set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  }
  set cell [$pin instance]
  set inst [sta::sta_to_db_inst $cell]
  if {![eco_swappable $inst]} {
    continue
  }
  set master [$inst getMaster]
  set faster [eco_flavour_master $master 1]
  if {$faster eq "NULL"} {
    continue
  }
  $inst swapMaster $faster
  if {[eco_hold_slack $cell] < $margin_hold} {
    $inst swapMaster $master
  } else {
    incr electrical_swaps
  }
}
puts [format "eco: %d swaps to a slower flavour on %d hold paths below the margin, %d faster drivers on %d slew or capacitance violations" \
  $hold_swaps [llength $hold_ends] $electrical_swaps [llength [regexp -all -line {\(VIOLATED\)} $violators]]]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
set swapped 0
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt.part w]
foreach inst [$block getInsts] {
  set old [lindex [dict get $before [$inst getName]] 0]
  if {$old ne [[$inst getMaster] getName]} {
    if {[[[ord::get_db] findMaster $old] getWidth] != [[$inst getMaster] getWidth]} {
      error "eco: [$inst getName] changed its outline from $old to [[$inst getMaster] getName]"
    }
    puts $swaps "[$inst getName] $old [[$inst getMaster] getName]"
    incr swapped
  }
}
close $swaps
set setup_swapped [sta::worst_slack_cmd max]
set hold_swapped [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: %d threshold swaps, setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $swapped [expr {$setup_swapped * 1e12}] [expr {$hold_swapped * 1e12}] $electrical]
if {$::env(IBP_ECO_REPAIR) < 2 || ($setup_swapped >= 0 && $hold_swapped >= 0 && $electrical == 0)} {
  file rename -force $::env(RESULTS_DIR)/5_4_eco_swaps.txt.part $::env(RESULTS_DIR)/5_4_eco_swaps.txt
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  report_stage_figures "after the routed repair"
  exit
}
file delete $::env(RESULTS_DIR)/5_4_eco_swaps.txt.part

# What swaps cannot mend is sized and buffered, and every signal wire is
# routed again, which takes about as long as the first detailed route.
global_route -start_incremental
remove_fillers
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Slew, capacitance and fanout first, then setup by sizing alone. Buffer
# removal crashed on extracted parasitics (a segmentation fault in
# UnbufferMove), and rebuffering stopped on nets whose guides reach only some
# of their pins (RSZ-0074).
repair_design -verbose
repair_timing -setup -setup_margin $::env(IBP_ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_buffering -verbose
repair_timing -hold -hold_margin $::env(IBP_ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move. Every other cell is locked through the
# legalization and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every signal wire is routed again from the guides. On run r8's routes,
# rerouting only the nets of the changed cells (and, in a second trial, of
# the cells within two sites of them) stopped twice at pins without an access
# point (DRT-1231) on flops that the repair had not touched, and the second
# trial's route then kept 320 violations (shorts and spacing between new and
# old wires) through 60 passes.
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend signal_nets $net
  }
}
destroy_wires $signal_nets
puts "eco: $changed cells new, resized or moved; all [llength $signal_nets] signal nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# A pin that still has no access point stops the route. Its net's wires are
# then destroyed too, and the route runs again, up to four times.
set DRT_ARGS [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$DRT_ARGS} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt >= 5 || ![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  set nets {}
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco: route attempt $attempt stopped at $pin without an access point; [$net getName] is routed again"
    lappend nets $net
  }
  destroy_wires $nets
}

# antennas, as the flow's own detailed route checks them: one round of
# repair and route where any net breaks the rule
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]} {
  repair_antennas
  detailed_route {*}$DRT_ARGS
  if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]} {
    puts "eco: antenna violations remain after one round of repair"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# extracted after the database is written, for the report only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
report_stage_figures "after the routed repair"
