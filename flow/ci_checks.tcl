# run through the flow's own environment:
#   make -C $FLOW_HOME run RUN_SCRIPT=flow/ci_checks.tcl IBP_CHECK_DB=3_place.odb ...
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(IBP_CHECK_DB)
set block [ord::get_db_block]
set failures 0
proc judge {ok what} {
  global failures
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

# Every object query in the flow's constraints must match something. A query
# with -quiet is a probe that may find nothing, such as the clock tree walk
# behind the scan ports.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [ci_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
judge [expr {[llength $::unmatched] == 0}] "constraints match the design ([llength $::unmatched] empty queries: [lrange $::unmatched 0 4])"

# unconstrained endpoints, unclocked registers and loops. Only the inputs
# that the constraints bound by set_max_delay may lack an input delay.
set problems {}
foreach group [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $group 0]
  set names [lrange $group 1 end]
  if {[string match "*missing set_input_delay*" $message]} {
    set others {}
    foreach name $names {
      if {$name ni $::env(IBP_ASYNC_INPUTS)} {
        lappend others $name
      }
    }
    set names $others
  }
  if {[llength $names]} {
    lappend problems $message
    puts "      $message [lrange $names 0 5]"
  }
}
judge [expr {[llength $problems] == 0}] "check_setup clean ([llength $problems] kinds of problem)"

# macros placed, fixed, on the grid, inside the core and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] > 0}] "[llength $macros] macros found"
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  judge [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
  judge [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the manufacturing grid"
  judge [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      judge 0 "$name overlaps [$other getName]"
    }
  }
}
judge [expr {[catch {check_placement -verbose} message] == 0}] "check_placement clean $message"

# every supply pin on VDD or VSS, and both grids whole
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr loose
    }
  }
}
judge [expr {$loose == 0}] "supply pins connected ($loose loose)"
foreach net {VDD VSS} {
  judge [expr {[catch {check_power_grid -net $net} message] == 0}] "$net grid connected $message"
}

# timing after placement with ideal clocks, for the run record
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

puts "ci_checks: $failures failed"
exit [expr {$failures ? 1 : 0}]
