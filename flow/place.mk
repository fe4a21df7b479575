export PLACE_DENSITY      = 0.62

# Global routing found no overflow on any layer with or without the
# routability passes, and 12% less wire without them. They took a third of
# global placement, so they are off until routing shows a need.
export GPL_ROUTABILITY_DRIVEN = 0
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 0

# the stage reports take about two minutes each at this size, so timing after
# placement is reported by ci_checks.tcl instead
export SKIP_REPORT_METRICS = 1

export POST_GLOBAL_PLACE_TCL = $(IBP_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(IBP_FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(IBP_FLOW_DIR)/place_connect.tcl
