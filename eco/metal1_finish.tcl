# Puts the wires that eco/metal1_route.tcl routed into the patched database
# and writes this variant's 6_1_fill.odb and .sdc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_metal1_patched.odb 6_0_metal1_patched.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc metal1_fail {message} {
  puts "metal1: FAIL $message"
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

# each net's wire, encoded as the DEF gives it
set encoder [odb::new_dbWireEncoder]
set wired 0
proc net_wire {name statements} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    metal1_fail "no net $name"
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
          metal1_fail "no via $via_name on $name"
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
source $::env(IBP_METAL1_WIRES)
puts "metal1: $wired nets wired"

# every net that the change touched is whole again
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    metal1_fail "[$net getName] has no wire"
  }
}

# A diode would be a new cell, so an antenna violation fails the change.
if {[check_antennas -report_file $::env(REPORTS_DIR)/metal1_antennas.log]} {
  metal1_fail "antenna violations on the rerouted wires"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# the new paths on extracted routes, after the database is written, since
# extraction reorders the wires
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/metal1_finish.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/metal1_finish.spef
}
foreach pin {spare_ring1_flop_0/D {u_ring_node.ring_out_data\[12\]$_DFF_P_/D} spare_prefetch2_flop_0/D
             {u_lookup.candidate_valid$_SDFF_PN0_/D} {u_lookup.pr_conf\[0\]$_SDFF_PN0_/D}} {
  report_checks -through [get_pins $pin] -path_delay max -corner slow -digits 1
  report_checks -through [get_pins $pin] -path_delay min -corner fast -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
