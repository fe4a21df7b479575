# clk_core, ring_clk and tck are asynchronous to each other here. Data crosses
# only through two-flop synchronizers or registers held stable by a synchronized
# handshake, so each direction is bounded to one clk_core period and its hold
# check is dropped. The TAP and the ring node exchange nothing directly.

# core to ring
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
# core to ring, no common edge for hold
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]

# ring to core
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
# ring to core, no common edge for hold
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]

# tap to core, mbist start and control
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# tap to core, no common edge for hold
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# core to tap, mbist status
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# core to tap, no common edge for hold
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
