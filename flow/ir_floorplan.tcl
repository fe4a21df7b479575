# run through the flow's own environment:
#   make -C $FLOW_HOME run RUN_SCRIPT=flow/ir_floorplan.tcl IBP_LOGIC_MW=... ...
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the platform has no resistance for M8 and M9, which stops the solver (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# loads: 4 mW at every macro, and the logic estimate spread evenly over the
# rows through the tap cells, which the floorplan has already placed. The
# endcaps (PHY_EDGE_*) take none, or the short channel rows would get a share
# out of all proportion to their area.
set_power_activity -global -density 0
set_power_activity -input -density 0
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.004
  } elseif {[string match TAPCELL* $master] && [string match TAP_* [$inst getName]]} {
    lappend taps [$inst getName]
  }
}
set tap_power [expr {$::env(IBP_LOGIC_MW) * 1e-3 / [llength $taps]}]
foreach tap $taps {
  set_pdnsim_inst_power -inst $tap -power $tap_power
}

# each bump is a 16 um pad that feeds the M9 straps of its own net beneath it
source $::env(IBP_FLOW_DIR)/bumps.tcl
set out $::env(IBP_IR_DIR)
file mkdir $out
set files [dict create VDD [open $out/VDD.vsrc w] VSS [open $out/VSS.vsrc w]]
foreach site [bump_sites $block] {
  lassign $site net x y
  set volts [expr {$net eq "VDD" ? 0.63 : 0.0}]
  puts [dict get $files $net] "$x,$y,16.0,$volts"
}
dict for {net file} $files {
  close $file
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors
}
