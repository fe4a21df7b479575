export PLACE_DENSITY      = 0.62
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 0
export POST_DETAIL_PLACE_TCL = $(IBP_FLOW_DIR)/place_connect.tcl
export POST_GLOBAL_PLACE_TCL  = $(IBP_FLOW_DIR)/scan_stitch.tcl
