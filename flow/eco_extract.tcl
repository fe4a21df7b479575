# First session of the routed stage, run through the flow's environment:
#   make -C $FLOW_HOME run RUN_SCRIPT=flow/eco_extract.tcl ...
# It names nets apart from instances, writes 5_4_eco_in.odb before anything
# is extracted, then extracts and reports the routed timing. Extraction
# orders every net's wires and drops the router's patches, so no database is
# written after it, and the repair in flow/eco.tcl reads this session's SPEF
# in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(IBP_FLOW_DIR)/clock_arrivals.tcl

# insert_buffer gives a buffer and its new net the same name when both
# prefixes are equal, and the Verilog netlist then declares one name twice
set block [ord::get_db_block]
set renamed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    dict set renamed $name ${name}_net
  }
}
puts "eco: [dict size $renamed] nets renamed apart from their driving instances"

# the detailed route's guides, with the same nets renamed, for the repair's
# incremental global route
set in [open $::env(RESULTS_DIR)/route.guide]
set out [open $::env(RESULTS_DIR)/5_4_eco_in.guide w]
while {[gets $in line] >= 0} {
  if {[dict exists $renamed $line]} {
    set line [dict get $renamed $line]
  }
  puts $out $line
}
close $in
close $out
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_in.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_in.sdc

set ::clock_tree_built 1
source $::env(IBP_SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
report_stage_figures "routed"
