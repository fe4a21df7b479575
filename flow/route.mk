# clock wires on M5 and above, as the tree was built for
export MIN_CLK_ROUTING_LAYER = M5

# The global route only routes and reports. Hold repair after the tree left
# endpoints that more buffers do not mend, and a repair here stops the stage
# at the buffer limit (RSZ-0060), so what remains goes to a scripted ECO.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(IBP_FLOW_DIR)/grt_report.tcl

export PRE_FINAL_REPORT_TCL = $(IBP_FLOW_DIR)/final_layers.tcl
