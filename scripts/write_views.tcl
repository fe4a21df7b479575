# run through the flow's environment, one session for each corner's model and
# one for each mode's constraints:
#   make -C $FLOW_HOME run RUN_SCRIPT=scripts/write_views.tcl CORNERS=slow IBP_VIEW_CORNER=SS ...
#   make -C $FLOW_HOME run RUN_SCRIPT=scripts/write_views.tcl CORNERS=slow IBP_VIEW_CORNER=SS IBP_VIEW_SDC=shift ...
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set views $::env(IBP_VIEW_DIR)
set corner $::env(IBP_VIEW_CORNER)
set mode [expr {[info exists ::env(IBP_VIEW_SDC)] ? $::env(IBP_VIEW_SDC) : ""}]
if {$corner ni {SS FF} || ($mode ne "" && ($mode ni {func mbist shift capture} || $corner ne "SS"))} {
  puts "write_views: FAIL no view of mode '$mode' at corner $corner"
  exit 1
}
file mkdir $views

# The database is read without the flow's 6_final.sdc, whose merged
# constraints (driving cells, scan_en exceptions) would stay under the mode
# read below. Each mode has a session of its own for the same reason. A second
# SDC adds to the first, and the port delays with reference pins can't be
# cleared in between.
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics before the constraints, whose port budgets count from the
# registers' mean clock arrival
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# each mode's constraints as signed off, drivers and loads included
if {$mode ne ""} {
  read_sdc $::env(PROJECT_DIR)/constraints/holme_ibp_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/holme_ibp_$mode.sdc
  puts "write_views: $views/holme_ibp_$mode.sdc"
  exit
}

# The func constraints are read without their driving cells and port loads,
# which the top counts again with its own. The model counts an input's driving
# cell into every arc from that input (about 25 ps on ASAP7). A port load
# present while the constraints time the clock tree stays in every output arc,
# under a table that the top reads at its own load, and a set_load after
# read_sdc does not remove it.
set skipped {set_driving_cell set_load}
foreach command $skipped {
  rename $command ::ibp_$command
  proc $command {args} {}
}
read_sdc $::env(PROJECT_DIR)/constraints/holme_ibp_func.sdc
foreach command $skipped {
  rename $command {}
  rename ::ibp_$command $command
}
set_propagated_clock [all_clocks]

write_timing_model -library_name holme_ibp_$corner -cell_name holme_ibp $views/holme_ibp_$corner.lib
puts "write_views: $views/holme_ibp_$corner.lib"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/holme_ibp.lef
  set physical {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[string match TAPCELL* [$cell getName]] || [string match FILLER* [$cell getName]]
          || [string match DECAP* [$cell getName]]} {
        lappend physical [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/holme_ibp.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/holme_ibp.spef
  puts "write_views: $views/holme_ibp.lef, holme_ibp.v, holme_ibp.spef"
}
