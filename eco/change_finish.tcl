source $::env(SCRIPTS_DIR)/load.tcl
set change $::env(IBP_CHANGE)
load_design 6_0_${change}_patched.odb 6_0_${change}_patched.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc change_fail {message} {
  puts "$::change: FAIL $message"
  exit 1
}

# vias that the router made for the new wires
proc via_shapes {name shapes} {
  if {[$::block findVia $name] ne "NULL" || [$::tech findVia $name] ne "NULL"} {
    return
  }
  set via [odb::dbVia_create $::block $name]
  foreach shape $shapes {
    lassign $shape layer_name xl yl xh yh
    odb::dbBox_create $via [$::tech findLayer $layer_name] $xl $yl $xh $yh
  }
}

# each net's wire, encoded as the routed DEF gives it
set encoder [odb::new_dbWireEncoder]
set wired 0
proc net_wire {name statements} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    change_fail "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  $::encoder begin $wire
  foreach item $statements {
    lassign $item layer_name points via_name rect
    $::encoder newPath [$::tech findLayer $layer_name] ROUTED
    foreach point $points {
      lassign $point x y ext
      if {$ext eq "-"} {
        $::encoder addPoint $x $y
      } else {
        $::encoder addPoint $x $y $ext
      }
    }
    if {$via_name ne "-"} {
      set via [$::tech findVia $via_name]
      if {$via ne "NULL"} {
        $::encoder addTechVia $via
      } else {
        set via [$::block findVia $via_name]
        if {$via eq "NULL"} {
          change_fail "no via $via_name on $name"
        }
        $::encoder addVia $via
      }
    }
    if {$rect ne "-"} {
      $::encoder addRect {*}$rect
    }
  }
  $::encoder end
  incr ::wired
}
source $::env(RESULTS_DIR)/${change}_wires.tcl
puts "$change: $wired nets wired"

# every connected net has a wire again
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    change_fail "[$net getName] has no wire"
  }
}

# A diode would be a new cell, so an antenna violation fails the change.
if {[check_antennas -report_file $::env(REPORTS_DIR)/${change}_antennas.log]} {
  change_fail "antenna violations on the rerouted wires"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# The new paths are read on extracted routes only after the database is
# written, because extraction reorders the wires.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${change}_finish.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/${change}_finish.spef
}
set paths_file [open $::env(RESULTS_DIR)/${change}_paths.txt]
foreach pin [split [string trim [read $paths_file]] "\n"] {
  puts "$change: new path through $pin"
  report_checks -through [get_pins $pin] -path_delay max -corner slow -digits 1
  report_checks -through [get_pins $pin] -path_delay min -corner fast -digits 1
}
close $paths_file
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
