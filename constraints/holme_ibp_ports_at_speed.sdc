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
set_input_delay {*}$core_outside -max 555 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_outside -max 555 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]
