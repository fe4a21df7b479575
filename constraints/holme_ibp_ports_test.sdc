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

# resets
# In test mode the reset bypass joins rst_n and ring_rst_n combinationally to
# the ready and valid outputs that they gate, which leaves no room between the
# two 50% budgets. The tester holds both resets steady through shift and
# around every capture pulse, so these port-to-port paths never switch.
set_false_path -from [get_ports {rst_n ring_rst_n}] -to [get_ports {fe_ready fe_redirect_ready pr_valid rt_ready pf_valid ring_out_valid}]
