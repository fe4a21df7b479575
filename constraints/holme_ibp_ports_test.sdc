# tester side, half of the 10 ns test clock
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_n fe_valid fe_pc[*] fe_kind[*] fe_redirect fe_ckpt[*] fe_record[*] fill_in_valid fill_in_data[*] rt_valid rt_record[*] rt_target[*] pf_ready scan_en test_mode}]
set core_outputs [get_ports {fe_ready fe_redirect_ready pr_* fill_out_valid fill_out_data[*] rt_ready pf_valid pf_line[*]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_rst_n ring_in_*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_rst_n ring_in_*}]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan ports
# Each scan input and output is timed against the clock of the register at
# its end of the chain: the chains keep to their clock nets, and some start
# or end on ring_clk registers. Against clk_core, capture would bound those
# with the crossing's one clk_core period.
array unset scan_outside
foreach port [get_ports scan_in[*]] {
  set clock [scan_port_clock [get_fanout -from $port -endpoints_only -flat]]
  if {![info exists scan_outside($clock)]} {
    set scan_outside($clock) [at_mean_arrival $clock]
  }
  set_input_delay {*}$scan_outside($clock) -max 5000 $port
  set_input_delay {*}$scan_outside($clock) -min 0 $port
}
foreach port [get_ports scan_out[*]] {
  set clock [scan_port_clock [get_fanin -to $port -startpoints_only -flat]]
  if {![info exists scan_outside($clock)]} {
    set scan_outside($clock) [at_mean_arrival $clock]
  }
  set_output_delay {*}$scan_outside($clock) -max 5000 $port
  set_output_delay {*}$scan_outside($clock) -min 0 $port
}

# resets
# In test mode the reset bypass joins rst_n and ring_rst_n combinationally to
# the ready and valid outputs that they gate, which leaves no room between the
# two 50% budgets. The tester holds both resets steady through shift and
# around every capture pulse, so these port-to-port paths never switch.
set_false_path -from [get_ports {rst_n ring_rst_n}] -to [get_ports {fe_ready fe_redirect_ready pr_valid rt_ready pf_valid ring_out_valid}]
