# fetch and prediction
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 500 [get_ports {fe_valid fe_pc[*] fe_kind[*] fe_redirect fe_ckpt[*] fe_record[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {fe_valid fe_pc[*] fe_kind[*] fe_redirect fe_ckpt[*] fe_record[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {fe_ready fe_redirect_ready pr_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {fe_ready fe_redirect_ready pr_*}]

# fill bus
set_input_delay {*}$core_outside -max 440 [get_ports {fill_in_valid fill_in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {fill_in_valid fill_in_data[*]}]
set_output_delay {*}$core_outside -max 440 [get_ports {fill_out_valid fill_out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {fill_out_valid fill_out_data[*]}]

# retire and prefetch
set_input_delay {*}$core_outside -max 560 [get_ports {rt_valid rt_record[*] rt_target[*] pf_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {rt_valid rt_record[*] rt_target[*] pf_ready}]
set_output_delay {*}$core_outside -max 560 [get_ports {rt_ready pf_valid pf_line[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rt_ready pf_valid pf_line[*]}]

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan ports
set_input_delay {*}$core_outside -max 555 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# Each scan input and output is timed against the clock of the register at
# its end of the chain, as in shift and capture. Three chains start on
# ring_clk registers, and as clk_core ports their inputs would cross into
# ring_clk within one clk_core period, which repair then chases at the cost
# of their hold delay. Until the chains are stitched the ports stay on clk_core.
# The func and mbist constraints make these paths false, and the flow times
# them at speed so that repair covers their hold in shift.
array unset scan_outside
set scan_outside(clk_core) $core_outside
foreach port [get_ports scan_in[*]] {
  if {[catch {scan_port_clock [get_fanout -from $port -endpoints_only -flat]} clock]} {
    set clock clk_core
  }
  if {![info exists scan_outside($clock)]} {
    set scan_outside($clock) [at_mean_arrival $clock]
  }
  set_input_delay {*}$scan_outside($clock) -max 555 $port
  set_input_delay {*}$scan_outside($clock) -min 0 $port
}
foreach port [get_ports scan_out[*]] {
  if {[catch {scan_port_clock [get_fanin -to $port -startpoints_only -flat]} clock]} {
    set clock clk_core
  }
  if {![info exists scan_outside($clock)]} {
    set scan_outside($clock) [at_mean_arrival $clock]
  }
  set_output_delay {*}$scan_outside($clock) -max 555 $port
  set_output_delay {*}$scan_outside($clock) -min 0 $port
}
