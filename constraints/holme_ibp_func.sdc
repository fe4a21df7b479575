# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: no test logic in the path
set_case_analysis 0 [get_ports test_mode]
# scan shift is off
set_case_analysis 0 [get_ports scan_en]
# mbist owns no macro port in this mode. The engine reaches the collars only
# through its enable register, which synthesis names after the output
# u_mbist.mbist_enable. The kit's flops have only QN, and synthesis keeps D
# true, so the enable held at 0 reads 1 on that pin.
set_case_analysis 1 [get_pins u_mbist.mbist_enable*/QN]

set constraints [file dirname [info script]]
source $constraints/holme_ibp_common.sdc
source $constraints/holme_ibp_ports_at_speed.sdc
source $constraints/holme_ibp_resets_async.sdc
source $constraints/holme_ibp_crossings.sdc

# scan ports
# scan_in and scan_out carry data only in shift, at the test clock, where the
# tester's budget times them. Here the chains hold their functional data, and
# nothing drives scan_in or samples scan_out at speed, so both keep their
# delays for a constrained port and their paths are false. Their end
# registers are then no port registers.
set_false_path -from [get_ports scan_in[*]]
set_false_path -to [get_ports scan_out[*]]
