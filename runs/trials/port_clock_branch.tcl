# Trial, not part of the flow: a clock branch of their own for the late port
# registers, on a clock tree database (4_cts.odb), judged on the placement
# estimate with clock wires on M5 as the tree stage reads them. Run through the
# flow's environment, with 4_cts.odb and 4_cts.sdc of the run to try in the
# results folder of WORK_HOME:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=... run \
#     RUN_SCRIPT=$PWD/runs/trials/port_clock_branch.tcl TRIM_LATE=15 TRIM_UP=2 TRIM_BUFFER=BUFx12_ASAP7_75t_L
# Port registers more than TRIM_LATE ps after their own mean at SS are taken
# off their leaf net, grouped by it, and hung from the clock net TRIM_UP levels
# above the leaf through TRIM_UP buffers in series: the last at the group's
# centroid, the one before it halfway to that net's driver. Results are in
# runs/fourth_route.rst.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(IBP_FLOW_DIR)/clock_arrivals.tcl
set ::clock_tree_built 1
source $::env(IBP_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage_figures "before"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$::env(TRIM_UP) < 1 || $::env(TRIM_UP) > 2} {
  error "port_clock_branch: TRIM_UP is 1 or 2"
}
set values {}
foreach pin [port_register_pins] {
  lappend values [clock_arrival $pin max]
}
set port_mean [mean $values]
set late [dict create]
foreach pin [port_register_pins] {
  if {[clock_arrival $pin max] - $port_mean > $::env(TRIM_LATE)} {
    dict lappend late [get_full_name [$pin net]] $pin
  }
}
set groups {}
dict for {net_name pins} $late {
  # clock_path: the leaf net and its driver first, then each level above
  lassign [lindex [clock_path [lindex $pins 0]] $::env(TRIM_UP)] ancestor ancestor_driver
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
  puts [format "port_clock_branch: %s: %d late port registers, from %s (arrival %.1f ps)" $net_name [llength $pins] \
    [get_full_name $ancestor] [clock_arrival $ancestor_driver max]]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $ancestor]
  }
  lappend groups [list $pins $cx $cy [expr {($cx + $dx / double($dbu)) / 2}] [expr {($cy + $dy / double($dbu)) / 2}]]
}
estimate_parasitics -placement
set n 0
foreach group $groups {
  lassign $group pins cx cy mx my
  insert_buffer -buffer_cell $::env(TRIM_BUFFER) -load_pins $pins -location [list $cx $cy] \
    -buffer_name port_clock_leaf_$n -net_name port_clock_leaf_net_$n
  estimate_parasitics -placement
  if {$::env(TRIM_UP) == 2} {
    set leaf [lindex [get_cells port_clock_leaf_${n}*] 0]
    set input [lindex [get_pins -of_objects $leaf -filter "direction == input"] 0]
    insert_buffer -buffer_cell $::env(TRIM_BUFFER) -load_pins $input -location [list $mx $my] \
      -buffer_name port_clock_mid_$n -net_name port_clock_mid_net_$n
    estimate_parasitics -placement
  }
  incr n
}
detailed_placement
estimate_parasitics -placement
report_stage_figures "after"
