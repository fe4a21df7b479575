# resets
# rst_n and ring_rst_n clear their synchronizers and trst_n the TAP
# asynchronously, so each is bounded to one clk_core period
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n trst_n}]
# the same resets have no clock edge to hold against
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]
