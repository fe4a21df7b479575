# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en and the mbist enable are left free, so that shift and mbist paths
# are repaired together with the functional ones. The flow keeps a copy of
# this file, so the others are found from the project directory.
set constraints [expr {[info exists ::env(PROJECT_DIR)] ? "$::env(PROJECT_DIR)/constraints" : "constraints"}]

# test_mode only selects the reset bypass, whose paths exist in shift and
# capture alone and are timed there at 10 ns. Free here, it would time the
# bypass at 1.111 ns into the gated ready and valid outputs and across domains.
set_case_analysis 0 [get_ports test_mode]

source $constraints/holme_ibp_common.sdc
source $constraints/holme_ibp_ports_at_speed.sdc

# scan_en reaches about 16,700 scan flops and clock gates through a buffer
# tree of about 1.2 ns at SS. It changes only between shift and capture, while
# the tester runs clk_core at 100 MHz, so its setup gets nine clk_core periods.
# The scan testbench asserts this on the routed netlist for every change of
# scan_en in its load, capture and unload, and shift mode times the same
# paths at the test clock with the tester's budget.
set_multicycle_path -setup 9 -from [get_ports scan_en] -to [get_clocks clk_core]
# hold stays on the launch edge
set_multicycle_path -hold 8 -from [get_ports scan_en] -to [get_clocks clk_core]

# resets
# rst_n and ring_rst_n clear their synchronizers and trst_n the TAP
# asynchronously, so each is bounded to one clk_core period
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n trst_n}]
# trst_n has no clock edge to hold against
set_false_path -hold -from [get_ports trst_n]
# In shift and capture the tester releases rst_n and ring_rst_n as ports of
# the test clocks, with no minimum delay, and removal is timed at the reset
# synchronizers. The same minimum here lets hold repair delay both resets.
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]

# Crossings as in holme_ibp_crossings.sdc, except that the hold of clk_core
# and ring_clk is timed with both clocks in phase, as shift times it, so that
# hold repair covers shift's crossing paths too.

# core to ring
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
# ring to core
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
# scan_en is a port of clk_core here, and the core to ring bound would hold
# its paths into ring_clk registers to one clk_core period instead of nine.
# The multicycle paths above stop at clk_core registers, because across the
# two periods, which share no common multiple that the timer accepts, their
# hold check read -31.1 ns. Hold into ring_clk is timed in phase, as in shift.
set_max_delay 9999 -from [get_ports scan_en] -to [get_clocks ring_clk]

# tap to core, mbist start and control
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# tap to core, no common edge for hold
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# core to tap, mbist status
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# core to tap, no common edge for hold
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
