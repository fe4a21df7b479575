# run through the flow's own environment, on the routed and filled database:
#   make -C $FLOW_HOME run RUN_SCRIPT=flow/eco.tcl ...
# It repairs what extraction shows and writes 5_route.odb and 5_route.sdc,
# from which the finishing stage goes on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(IBP_FLOW_DIR)/clock_arrivals.tcl

# The incremental global route starts from the guides that the detailed
# route followed, read before any net is renamed. Without them it routed
# every net again, and the detailed route then found over a million
# violations against the old wires.
read_guides $::env(RESULTS_DIR)/route.guide

# insert_buffer gives a buffer and its new net the same name when both
# prefixes are equal, as the macro clock buffers of clock_trim.tcl have, and
# the Verilog netlist then declares one name twice
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their driving instances"

# Extraction orders every net's wires, and the GDS streamed from a DEF of
# ordered wires lost 12 M2 segments in run r8. Without the repair the
# database is therefore written before it is extracted.
if {!$::env(IBP_ECO_REPAIR)} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
}

set ::clock_tree_built 1
source $::env(IBP_SDC_FILE)
set_propagated_clock [all_clocks]

# extracted parasitics, the same set at both corners
proc extract_all {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
extract_all 5_4_eco_before
report_stage_figures "routed"

set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set margin_setup [expr {$::env(IBP_ECO_SETUP_MARGIN) * 1e-12}]
set margin_hold [expr {$::env(IBP_ECO_HOLD_MARGIN) * 1e-12}]
# The repair below is off unless IBP_ECO_REPAIR is 1. In run r8 its sizing
# and hold buffers closed the flow's own view to -8 ps of setup (scan_en
# into ring_clk registers) and -2.4 ps of hold, but the detailed route that
# followed found 1.12 million violations in its first pass, with and without
# the old guides, and was stopped. The database then goes on as routed.
if {!$::env(IBP_ECO_REPAIR)} {
  puts "eco: repair switched off"
  exit
}
if {$setup_before >= $margin_setup && $hold_before >= $margin_hold} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# cells as routed, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Setup is mended by sizing alone. Buffer removal crashed on extracted
# parasitics (a segmentation fault in UnbufferMove), and rebuffering stops
# on nets whose guides reach only some of their pins (RSZ-0074).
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

# the wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_all 5_4_eco_after
report_stage_figures "after the routed repair"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
