# clocks
# the tester drives clk_core and ring_clk from one 100 MHz source in phase, so
# the two are timed together and chains pass between them through lockup latches
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that its fall after the last load edge and its
# rise before the first unload edge are timed with the tester's budget,
# through its buffer tree to the SE pin of every scan flop and the test
# enable of every clock gate, on clk_core and ring_clk in phase

# the TAP is held in reset while the chains run
set_case_analysis 0 [get_ports trst_n]

set constraints [file dirname [info script]]
source $constraints/holme_ibp_common.sdc
source $constraints/holme_ibp_ports_test.sdc

# tck stays asynchronous to the test clock. Only static TAP registers cross,
# so each direction is bounded to 1.111 ns and its hold check dropped.

# tap to core
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk_core ring_clk}]
# tap to core, no common edge for hold
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk_core ring_clk}]

# core to tap
set_max_delay 1111 -ignore_clock_latency -from [get_clocks {clk_core ring_clk}] -to [get_clocks tck]
# core to tap, no common edge for hold
set_false_path -hold -from [get_clocks {clk_core ring_clk}] -to [get_clocks tck]
