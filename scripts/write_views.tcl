# Hand-off views of the routed block, one corner a session, run through the
# flow's environment with CORNERS set to that corner alone:
#   make views
# With several corners loaded, a timing model takes the slow corner's delays
# for the fast one too, so each corner's model is written in a session of its
# own. Writes to IBP_VIEW_DIR:
#   holme_ibp_<corner>.lib   timing model of the func mode (both corners)
#   holme_ibp.lef            abstract (slow session only)
#   holme_ibp.v              netlist without physical-only cells (slow session only)
#   holme_ibp.spef           extracted parasitics (slow session only)
#   holme_ibp_func.sdc       the func constraints as read (slow session only)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set views $::env(IBP_VIEW_DIR)
set corner $::env(IBP_VIEW_CORNER)
file mkdir $views

# parasitics before the constraints, whose port budgets count from the
# registers' mean clock arrival
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model counts an input's driving cell into every arc from that input
# (about 25 ps on ASAP7), which the top would count again with its own
# driver. The func constraints are therefore read without their driving cells.
rename set_driving_cell ::ibp_set_driving_cell
proc set_driving_cell {args} {}
source $::env(PROJECT_DIR)/constraints/holme_ibp_func.sdc
rename set_driving_cell {}
rename ::ibp_set_driving_cell set_driving_cell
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
  write_sdc -no_timestamp $views/holme_ibp_func.sdc
  puts "write_views: $views/holme_ibp.lef, holme_ibp.v, holme_ibp.spef, holme_ibp_func.sdc"
}
