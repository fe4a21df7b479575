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
# tree of about 1 ns at SS. It changes only between shift and capture, while
# the tester runs clk_core at 100 MHz, so its setup gets nine clk_core periods
set_multicycle_path -setup 9 -from [get_ports scan_en]
# hold stays on the launch edge
set_multicycle_path -hold 8 -from [get_ports scan_en]
source $constraints/holme_ibp_crossings.sdc
