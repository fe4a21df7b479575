# clocks
# each capture pulse clocks one domain, so clk_core and ring_clk are
# unrelated here although both run at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# capture pulse, scan enables held low
set_case_analysis 0 [get_ports scan_en]
# the TAP is held in reset while the chains run
set_case_analysis 0 [get_ports trst_n]

set constraints [file dirname [info script]]
source $constraints/holme_ibp_common.sdc
source $constraints/holme_ibp_ports_test.sdc
source $constraints/holme_ibp_crossings.sdc
