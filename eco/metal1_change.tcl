# CONTROL.prefetch_conf0_only on spare cells of release 1.2's routed
# database, in the metal and via layers alone. Run through the flow's
# environment with FLOW_VARIANT=metal1; it reads the base variant's
# 6_final.odb and writes this variant's 6_0_metal1_patched.odb and .def.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]

proc metal1_fail {message} {
  puts "metal1: FAIL $message"
  exit 1
}

proc cell {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    metal1_fail "no cell $name of $master"
  }
  return $inst
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    metal1_fail "[$inst getName]/$pin is on no net"
  }
  return $net
}

# nets of release 1.2 that the change reads, named by the pins that drive
# or load them in the routed netlist
set flop SDFHx1_ASAP7_75t_L
set ring_data12    [pin_net [cell input659 BUFx2_ASAP7_75t_L] Y]
set control_hold   [pin_net [cell _68666_ OR2x2_ASAP7_75t_SL] Y]
set ring_reset_n   [pin_net [cell _67949_ OA21x2_ASAP7_75t_R] Y]
set control_read   [pin_net [cell _44839_ AND2x2_ASAP7_75t_R] Y]
set config_hold    [pin_net [cell _70316_ XNOR2x2_ASAP7_75t_R] Y]
set core_reset_n   [pin_net [cell place9928 BUFx3_ASAP7_75t_L] Y]
set read_register  [cell {u_ring_node.ring_out_data\[12\]$_DFF_P_} $flop]
set conf_register  [cell {u_lookup.pr_conf\[0\]$_SDFF_PN0_} $flop]
set candidate      [cell {u_lookup.candidate_valid$_SDFF_PN0_} $flop]
set read_data12    [pin_net $read_register D]
set provider_conf0 [pin_net $conf_register D]
set candidate_next [pin_net $candidate D]

# A spare loses its dont_touch flag, and each of its inputs leaves the
# cluster's tie net before it is connected.
set touched [dict create]
set used {}
proc spare {cluster function master} {
  set inst [cell spare_${cluster}_$function $master]
  $inst setDoNotTouch 0
  lappend ::used [$inst getName]
  return $inst
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    metal1_fail "net $name exists"
  }
  return $net
}

# ring copy, in ring1 beside the ring node's registers
set ring_flop     [spare ring1 flop_0 $flop]
set ring_q_n      [pin_net $ring_flop QN]
set ring_q        [new_net metal1_conf0_only_ring]
set ring_hold     [new_net metal1_conf0_only_ring_hold]
set ring_next_n   [new_net metal1_conf0_only_ring_next_n]
set ring_reset    [new_net metal1_ring_reset]
set ring_next     [new_net metal1_conf0_only_ring_next]

set gate [spare ring1 nand2_0 NAND2x1_ASAP7_75t_R]
connect $gate A $ring_q_n
connect $gate B $control_hold
connect $gate Y $ring_hold
set gate [spare ring1 oai21_0 OAI21x1_ASAP7_75t_R]
connect $gate A1 $ring_data12
connect $gate A2 $control_hold
connect $gate B $ring_hold
connect $gate Y $ring_next_n
set gate [spare ring1 inv_0 INVx1_ASAP7_75t_R]
connect $gate A $ring_reset_n
connect $gate Y $ring_reset
set gate [spare ring1 nor2_0 NOR2x1_ASAP7_75t_R]
connect $gate A $ring_next_n
connect $gate B $ring_reset
connect $gate Y $ring_next
connect $ring_flop D $ring_next

# readback, ORed into bit 12 of the ring data, which is 0 on a CONTROL read
set ring_read     [new_net metal1_ring_data12_next]
set gate [spare ring1 inv_1 INVx1_ASAP7_75t_R]
connect $gate A $ring_q_n
connect $gate Y $ring_q
set gate [spare ring1 ao22_0 AO22x1_ASAP7_75t_R]
connect $gate A1 $control_read
connect $gate A2 $ring_q
connect $gate B1 $read_data12
connect $gate B2 $read_data12
connect $gate Y $ring_read
connect $read_register D $ring_read

# core copy, in prefetch2 beside the core copies of the other bits
set core_flop     [spare prefetch2 flop_0 $flop]
set core_q_n      [pin_net $core_flop QN]
set core_hold     [new_net metal1_conf0_only_core_hold]
set core_next_n   [new_net metal1_conf0_only_core_next_n]
set core_reset    [new_net metal1_core_reset]
set core_next     [new_net metal1_conf0_only_core_next]

set gate [spare prefetch2 nand2_0 NAND2x1_ASAP7_75t_R]
connect $gate A $core_q_n
connect $gate B $config_hold
connect $gate Y $core_hold
set gate [spare prefetch2 oai21_0 OAI21x1_ASAP7_75t_R]
connect $gate A1 $ring_q
connect $gate A2 $config_hold
connect $gate B $core_hold
connect $gate Y $core_next_n
set gate [spare prefetch2 inv_0 INVx1_ASAP7_75t_R]
connect $gate A $core_reset_n
connect $gate Y $core_reset
set gate [spare prefetch2 nor2_0 NOR2x1_ASAP7_75t_R]
connect $gate A $core_next_n
connect $gate B $core_reset
connect $gate Y $core_next
connect $core_flop D $core_next

# Candidate gate, in lookup0 beside the candidate's own logic. The next
# state of pr_conf[0] is the provider's confidence bit 0 whenever a
# candidate can be made, since both need a hit.
set conf0_n       [new_net metal1_provider_conf0_n]
set candidate_n   [new_net metal1_candidate_next_n]
set candidate_d   [new_net metal1_candidate_next]
set gate [spare lookup0 inv_0 INVx1_ASAP7_75t_R]
connect $gate A $provider_conf0
connect $gate Y $conf0_n
set gate [spare lookup0 oai21_0 OAI21x1_ASAP7_75t_R]
connect $gate A1 $core_q_n
connect $gate A2 $conf0_n
connect $gate B $candidate_next
connect $gate Y $candidate_n
set gate [spare lookup0 inv_1 INVx1_ASAP7_75t_R]
connect $gate A $candidate_n
connect $gate Y $candidate_d
connect $candidate D $candidate_d

puts "metal1: [llength $used] spares used: [join $used {, }]"

# the new paths on placement estimates, before anything is routed
estimate_parasitics -placement
set_propagated_clock [all_clocks]
foreach pin [list [$ring_flop getName]/D [$read_register getName]/D [$core_flop getName]/D [$candidate getName]/D \
               [$conf_register getName]/D] {
  report_checks -through [get_pins $pin] -path_delay max -corner slow -format full_clock_expanded -digits 1
  report_checks -through [get_pins $pin] -path_delay min -corner fast -digits 1
}
foreach pin [list [$ring_flop getName]/QN [$core_flop getName]/QN] {
  report_checks -through [get_pins $pin] -path_delay max -corner slow -group_path_count 4 -digits 1
}
foreach name [lsort [dict keys $touched]] {
  if {![string match metal1_* $name] && ![string match spare_*_tie_* $name]} {
    puts "metal1: paths through $name"
    report_checks -through [get_nets $name] -path_delay max -corner slow -format end -digits 1
    report_checks -through [get_nets $name] -path_delay min -corner fast -format end -digits 1
  }
}

# Every net whose pins changed loses its wire. eco/metal1_route.tcl routes
# them among the others, held as they are, and eco/metal1_finish.tcl puts
# the new wires into this database.
foreach name [dict keys $touched] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_file [open $::env(RESULTS_DIR)/metal1_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
puts "metal1: [dict size $touched] nets to route: [join [lsort [dict keys $touched]] {, }]"
orfs_write_db $::env(RESULTS_DIR)/6_0_metal1_patched.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_metal1_patched.sdc
write_def $::env(RESULTS_DIR)/6_0_metal1_patched.def
