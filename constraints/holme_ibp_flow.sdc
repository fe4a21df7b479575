# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en, test_mode and the mbist enable are left free, so that shift and
# mbist paths are repaired together with the functional ones. The flow keeps
# a copy of this file, so the others are found from the project directory.
set constraints [expr {[info exists ::env(PROJECT_DIR)] ? "$::env(PROJECT_DIR)/constraints" : "constraints"}]
source $constraints/holme_ibp_common.sdc
source $constraints/holme_ibp_ports_at_speed.sdc

# scan_en and test_mode change only between pulses of the 100 MHz test clock,
# so their setup is relaxed to nine clk_core periods
set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
# hold stays at the launch edge
set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]

source $constraints/holme_ibp_crossings.sdc
