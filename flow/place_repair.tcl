# Setup is repaired here, with ideal clocks and ahead of legalization, because
# the stock place stage fixes only slew, capacitance and fanout. Without it the
# x1 flops and RVT gates from synthesis left the design 352 ps short.
estimate_parasitics -placement
repair_timing_helper -setup
