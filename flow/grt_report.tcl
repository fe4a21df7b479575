source $::env(IBP_FLOW_DIR)/clock_arrivals.tcl
report_stage_figures "global route"
