# clock wires on M5 and above, as the tree was built for
export MIN_CLK_ROUTING_LAYER = M5

# Setup, hold, slew and capacitance are repaired on the global route, with
# margins for what the detailed route adds, measured against extraction on
# run r9's routes. The stock repair is skipped for grt_repair.tcl, which
# sets its own margins and gives hold repair the delay cells.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(IBP_FLOW_DIR)/grt_repair.tcl
export IBP_GRT_RESISTANCE_SCALE = 1.2
export IBP_GRT_SETUP_MARGIN    = 35
export IBP_GRT_HOLD_MARGIN     = 15
export IBP_GRT_HOLD_SETUP_MARGIN = 20
export IBP_GRT_SLEW_MARGIN     = 20
export IBP_GRT_CAP_MARGIN      = 20

export PRE_FINAL_REPORT_TCL = $(IBP_FLOW_DIR)/final_layers.tcl
