# tester side, half of the 10 ns test clock
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_n fe_valid fe_pc[*] fe_kind[*] fe_redirect fe_ckpt[*] fe_record[*] fill_in_valid fill_in_data[*] rt_valid rt_record[*] rt_target[*] pf_ready scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {fe_ready fe_redirect_ready pr_* fill_out_valid fill_out_data[*] rt_ready pf_valid pf_line[*] scan_out[*]}]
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
