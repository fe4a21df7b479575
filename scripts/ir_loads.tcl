# run through the flow's own environment, one load a session:
#   make -C $FLOW_HOME run RUN_SCRIPT=scripts/ir_loads.tcl CORNERS=slow IBP_DB=... IBP_SPEF=... \
#     IBP_LOAD=full_rate IBP_ACTIVITY=... IBP_IR_DIR=... IBP_MACRO_MW=4 IBP_LOAD_SCALE=1.25
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/scripts/database_setup.tcl

proc fail {message} {
  setup_fail ir_loads $message
}

foreach name {IBP_DB IBP_LOAD IBP_ACTIVITY IBP_IR_DIR IBP_MACRO_MW IBP_LOAD_SCALE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
}
foreach name {IBP_MACRO_MW IBP_LOAD_SCALE} {
  if {![string is double -strict $::env($name)]} {
    fail "$name is '$::env($name)', not a number"
  }
}
if {$::env(CORNERS) ne "slow"} {
  fail "the drop is solved at the slow corner alone, not '$::env(CORNERS)'"
}
set loads {full_rate holme_ibp_func.sdc mbist holme_ibp_mbist.sdc}
set load $::env(IBP_LOAD)
if {![dict exists $loads $load]} {
  fail "unknown load '$load'"
}
foreach name {IBP_DB IBP_ACTIVITY} {
  if {![file exists $::env($name)]} {
    fail "no file at $name ($::env($name))"
  }
}

read_db $::env(IBP_DB)
read_sdc $::env(PROJECT_DIR)/constraints/[dict get $loads $load]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {![clock_tree_built $block]} {
  fail "no clock tree in $::env(IBP_DB), whose clock power would be that of one unbuffered net"
}
set spef [expr {[info exists ::env(IBP_SPEF)] ? $::env(IBP_SPEF) : ""}]
set parasitics [load_parasitics ir_loads $block slow $spef]

# bench activity, one bit a line
set activity $::env(IBP_ACTIVITY)
set bench [dict create]
set file [open $activity]
set window [string trimleft [gets $file] "# "]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+) ([0-9.]+) ([0-9.]+)$} $line -> name rate duty]} {
    fail "unparsed line in $activity: $line"
  }
  dict set bench $name [list $rate $duty]
}
close $file

# A flop is found under its RTL register bit, with the synthesis suffix taken
# off, and its QN pin gets the inverse duty. A kept instance (clock gate,
# macro) is found by instance and pin. The scan lockup latches have no RTL
# name and take the activity propagated to them.
set registers 0
set found 0
set missed {}
set enabled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set macro [expr {[$master getType] eq "BLOCK"}]
  if {!$macro && ![$master isSequential]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set register [regsub {\$_[A-Z0-9_]+_$} $name ""]
  set hit 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $bench "$name.$pin"]} {
      lassign [dict get $bench "$name.$pin"] rate duty
    } elseif {$register ne $name && [dict exists $bench $register]} {
      lassign [dict get $bench $register] rate duty
      if {$pin eq "QN"} {
        set duty [expr {1.0 - $duty}]
      }
    } else {
      continue
    }
    set_power_activity -pins [[sta::find_instance [$inst getName]] find_pin $pin] -activity $rate -duty $duty
    set hit 1
  }
  if {$macro} {
    if {![dict exists $bench "$name.ce_in"]} {
      fail "no enable activity for $name in $activity"
    }
    lappend enabled [lindex [dict get $bench "$name.ce_in"] 1]
  } else {
    incr registers
    if {$hit} {
      incr found
    } else {
      lappend missed $name
    }
  }
}
if {[llength $enabled] == 0} {
  fail "no macro in the database"
}
set inputs 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[dict exists $bench $name]} {
    lassign [dict get $bench $name] rate duty
    set_power_activity -input_ports $port -activity $rate -duty $duty
    incr inputs
  }
}
set coverage [expr {100.0 * $found / $registers}]
puts [format "ir_loads: %s, %d of %d registers (%.1f%%) and %d inputs annotated, %d macros enabled in %.1f%% to %.1f%% of the cycles" \
  $window $found $registers $coverage $inputs [llength $enabled] \
  [expr {100.0 * [tcl::mathfunc::min {*}$enabled]}] [expr {100.0 * [tcl::mathfunc::max {*}$enabled]}]]
# below 90% the load would rest mostly on propagated activity, so the run stops
if {$coverage < 90.0} {
  fail "the bench's activity reaches only [format %.1f $coverage]% of the registers, such as [lrange $missed 0 4]"
}
report_power

# Loads: the logic at its own power, every macro at IBP_MACRO_MW, all scaled
# by IBP_LOAD_SCALE. Each instance's power is handed to the solver, so that
# the scale reaches the logic too.
set scale $::env(IBP_LOAD_SCALE)
set macro_power [expr {$::env(IBP_MACRO_MW) * 1e-3}]
set scene [sta::cmd_scene]
set logic 0.0
set liberty_macros 0.0
set macros 0
foreach inst [$block getInsts] {
  set instance [sta::find_instance [$inst getName]]
  if {$instance eq "NULL"} {
    continue
  }
  set power [lindex [sta::instance_power $instance $scene] 3]
  if {![string is double -strict $power]} {
    fail "no power for [$inst getName]"
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set liberty_macros [expr {$liberty_macros + $power}]
    set power $macro_power
    incr macros
  } else {
    set logic [expr {$logic + $power}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power}]
}
set total [expr {$scale * ($logic + $macros * $macro_power)}]
puts [format "ir_loads: %s load, parasitics %s, logic %.1f mW, %d macros at %.1f mW (Liberty %.2f mW each), times %.2f, %.1f mW in all" \
  $load $parasitics [expr {$logic * 1e3}] $macros [expr {$macro_power * 1e3}] \
  [expr {$liberty_macros * 1e3 / $macros}] $scale [expr {$total * 1e3}]]

# M8 and M9 resistances, which the platform lacks (PSM-0021), as at the floorplan
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Each bump is a 16 um pad that feeds the M9 straps of its own net beneath it.
# A bump with no such strap feeds nothing and is counted apart.
source $::env(IBP_FLOW_DIR)/bumps.tcl
set out $::env(IBP_IR_DIR)
file mkdir $out
set supply [lindex $::env(PWR_NETS_VOLTAGES) 1]
if {![string is double -strict $supply] || $supply <= 0} {
  fail "no supply voltage in PWR_NETS_VOLTAGES ($::env(PWR_NETS_VOLTAGES))"
}
set files [dict create VDD [open $out/$load.VDD.vsrc w] VSS [open $out/$load.VSS.vsrc w]]
set bumps [dict create VDD 0 VSS 0]
set landed [dict create VDD 0 VSS 0]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach site [bump_sites $block] {
  lassign $site net x y
  puts [dict get $files $net] "$x,$y,16.0,[expr {$net eq "VDD" ? $supply : 0.0}]"
  dict incr bumps $net
  foreach strap [top_straps $block $net] {
    if {abs(([$strap xMin] + [$strap xMax]) / 2.0 / $dbu - $x) <= 8.0} {
      dict incr landed $net
      break
    }
  }
}
dict for {net file} $files {
  close $file
}

# Worst drop per rail, from the solver's node voltages. The figures rest on
# the macro's abstract and on 4 mW a macro, so every one is an estimate.
set failures 0
puts [format "| %-9s | %-4s | %7s | %7s | %7s | %6s | %5s | %-8s | %-44s | %-7s |" \
  Load Rail Bumps "Load mW" "Drop mV" "Drop %" Limit Kind "Worst node" Verdict]
puts [format "| %-9s | %-4s | %7s | %7s | %7s | %6s | %5s | %-8s | %-44s | %-7s |" \
  --------- ---- ------- ------- ------- ------ ----- -------- [string repeat - 44] -------]
foreach net {VDD VSS} {
  set voltages $out/$load.$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -corner slow -vsrc $out/$load.$net.vsrc -voltage_file $voltages \
    -error_file $out/$load.$net.errors
  if {![file exists $voltages]} {
    fail "the solver wrote no voltages for $net"
  }
  set file [open $voltages]
  set heading [gets $file]
  set worst ""
  set nodes 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    if {![string is double -strict $volts]} {
      fail "unparsed line in $voltages: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set place [format "%s at %.1f, %.1f um" [string map {\\ ""} $instance] $x $y]
    }
    incr nodes
  }
  close $file
  if {$nodes == 0} {
    fail "no node voltages in $voltages"
  }
  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= 3.0 ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "| %-9s | %-4s | %7s | %7.1f | %7.2f | %5.2f%% | %4.1f%% | %-8s | %-44s | %-7s |" \
    $load $net "[dict get $landed $net] of [dict get $bumps $net]" [expr {$total * 1e3}] [expr {$worst * 1e3}] $percent 3.0 estimate $place $verdict]
}
exit [expr {$failures ? 1 : 0}]
