source $::env(SCRIPTS_DIR)/load.tcl
load_design ../metal1/6_final.odb ../metal1/6_final.sdc
set block [ord::get_db_block]

proc change_fail {message} {
  puts "snapshot_fix: FAIL $message"
  exit 1
}

proc cell {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    change_fail "no cell $name of $master"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    change_fail "[$inst getName]/$pin is on no net"
  }
  return $net
}

# nets of release 1.3, found through their drivers
set flop SDFHx1_ASAP7_75t_L
set request_flop   [cell {u_ring_node.snapshot_request_q$_DFFE_PP_} $flop]
set ack_sync_flop  [cell {u_ring_node.u_ack_sync.q$_DFF_P_} $flop]
set old_next_gate  [cell _73057_ AOI21x1_ASAP7_75t_R]
set old_idle_gate  [cell _44438_ XNOR2x2_ASAP7_75t_R]
set ring_reset_n   [pin_net [cell _67949_ OA21x2_ASAP7_75t_R] Y]
set ack_sync_n     [pin_net $ack_sync_flop QN]
set snapshot_write [pin_net [cell _73054_ NOR3x1_ASAP7_75t_R] Y]
set request_n      [pin_net $request_flop QN]
set request        [pin_net [cell _44205_ INVx1_ASAP7_75t_R] Y]
set request_next   [pin_net $request_flop D]
set pending_n      [pin_net $old_idle_gate Y]
set ack_flop       [cell {u_ring_node.snapshot_ack_q$_SDFF_PN0_} $flop]
set old_ack_gate   [cell _73852_ NOR2x1_ASAP7_75t_R]
set core_reset     [pin_net [cell place9923 BUFx2_ASAP7_75t_L] Y]
set request_sync_n [pin_net [cell {u_ring_node.u_request_sync.q$_DFF_P_} $flop] QN]
set ack_n          [pin_net $ack_flop QN]
set ack_next       [pin_net $ack_flop D]
if {[pin_net $old_ack_gate Y] ne $ack_next || [pin_net $old_ack_gate B] ne $core_reset} {
  change_fail "[$ack_flop getName]/D is not the reset-cleared request from [$old_ack_gate getName]"
}
if {[pin_net $old_next_gate Y] ne $request_next} {
  change_fail "[$request_flop getName]/D is not driven by [$old_next_gate getName]"
}

# A spare must still be unused, with its inputs on a tie net and its output
# open. It loses dont_touch first, because odb refuses to connect a pin of a
# dont_touch cell.
set touched [dict create]
set used {}
proc spare {name master} {
  set inst [cell $name $master]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      change_fail "$name is in use, its output drives [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_*_low [$net getName]])} {
      change_fail "$name is in use, [[$iterm getMTerm] getName] is not on a tie net"
    }
  }
  $inst setDoNotTouch 0
  lappend ::used $name
  return $inst
}
proc disconnect {inst pin} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
}
proc connect {inst pin net} {
  disconnect $inst $pin
  [$inst findITerm $pin] connect $net
  dict set ::touched [$net getName] $net
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    change_fail "net $name exists"
  }
  return $net
}

# request clear, high in ring reset or once the acknowledge is back
set request_clear [new_net snapshot_fix_request_clear]
set gate [spare spare_ring1_nand2_1 NAND2x1_ASAP7_75t_R]
connect $gate A $ring_reset_n
connect $gate B $ack_sync_n
connect $gate Y $request_clear

# request set or kept, inverted
set write_or_request_n [new_net snapshot_fix_write_or_request_n]
set gate [spare spare_ring1_nor2_1 NOR2x1_ASAP7_75t_R]
connect $gate A $snapshot_write
connect $gate B $request
connect $gate Y $write_or_request_n

# request next state
disconnect $old_next_gate Y
set gate [spare spare_ring1_aoi21_0 AOI21x1_ASAP7_75t_R]
connect $gate A1 $write_or_request_n
connect $gate A2 $write_or_request_n
connect $gate B $request_clear
connect $gate Y $request_next

# Nothing pending, with B1 and B2 left on the tie net. The only ao22 left in
# ring1 went to release 1.3, so this one comes from ring0.
disconnect $old_idle_gate Y
set gate [spare spare_ring0_ao22_0 AO22x1_ASAP7_75t_R]
connect $gate A1 $request_n
connect $gate A2 $ack_sync_n
connect $gate Y $pending_n

# In reset the ack may fall with the request but no longer clears on its own,
# so its next state is request & !(reset & !ack), with the request's
# inverted copy on both B inputs of an aoi22.
disconnect $old_ack_gate Y
set gate [spare spare_ring1_aoi22_0 AOI22x1_ASAP7_75t_R]
connect $gate A1 $core_reset
connect $gate A2 $ack_n
connect $gate B1 $request_sync_n
connect $gate B2 $request_sync_n
connect $gate Y $ack_next

puts "snapshot_fix: [llength $used] spares used: [join $used {, }]"

# new paths on placement estimates, before the route
set paths {spare_ring1_nand2_1/A spare_ring1_nand2_1/B spare_ring1_nor2_1/A spare_ring1_nor2_1/B
           spare_ring0_ao22_0/A1 spare_ring0_ao22_0/A2 spare_ring1_aoi22_0/A1 spare_ring1_aoi22_0/A2
           spare_ring1_aoi22_0/B1}
estimate_parasitics -placement
set_propagated_clock [all_clocks]
foreach pin $paths {
  puts "snapshot_fix: new path through $pin"
  report_checks -through [get_pins $pin] -path_delay max -corner slow -format full_clock_expanded -digits 1
  report_checks -through [get_pins $pin] -path_delay min -corner fast -digits 1
}
foreach name [lsort [dict keys $touched]] {
  if {![string match snapshot_fix_* $name] && ![string match spare_*_tie_* $name]} {
    puts "snapshot_fix: paths through $name"
    report_checks -through [get_nets $name] -path_delay max -corner slow -format end -digits 1
    report_checks -through [get_nets $name] -path_delay min -corner fast -format end -digits 1
  }
}
set paths_file [open $::env(RESULTS_DIR)/snapshot_fix_paths.txt w]
puts $paths_file [join $paths "\n"]
close $paths_file

# Every net whose pins changed loses its wire, to be routed among the others.
foreach name [dict keys $touched] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_file [open $::env(RESULTS_DIR)/snapshot_fix_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
puts "snapshot_fix: [dict size $touched] nets to route: [join [lsort [dict keys $touched]] {, }]"

orfs_write_db $::env(RESULTS_DIR)/6_0_snapshot_fix_patched.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_snapshot_fix_patched.sdc
write_def $::env(RESULTS_DIR)/6_0_snapshot_fix_patched.def
