source $::env(IBP_FLOW_DIR)/cts_gates.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(IBP_FLOW_DIR)/clock_trim.tcl

set ::clock_tree_built 1
source $::env(IBP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup

# The platform bars every *xp* cell, the HB delay cells among them. Hold
# repair gets them back, so that one cell does the work of several buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Hold repair ran out of buffers (RSZ-0060) on a few scan paths that it could
# not mend. The stage then goes on, so that the figures below and the global
# route show what is left.
if {[catch {repair_timing_helper -hold} message]} {
  puts "cts_repair: hold repair stopped, $message"
}
report_checks -path_delay min -group_path_count 5 -format end
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_figures "clock tree"
