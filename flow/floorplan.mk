# outline: 4195 sites by 524 rows, 1.6:1, with a 1.08 um margin to the die
export DIE_AREA  = 0 0 228.69 143.64
export CORE_AREA = 1.08 1.08 227.61 142.56
export IBP_UTILIZATION           = 52
export IBP_UTILIZATION_TOLERANCE = 1

export FOOTPRINT_TCL       = $(IBP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(IBP_FLOW_DIR)/macros.tcl
export IBP_MACRO_ORDER     = t1 t2 t0 t3 t4
export POST_MACRO_PLACE_TCL = $(IBP_FLOW_DIR)/fill_fences.tcl
export IBP_FILL_STAGE1     = *u_fill.stage1_*
export IBP_FILL_STAGE2     = *u_fill.fill_out_*
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export POST_FLOORPLAN_TCL = $(IBP_FLOW_DIR)/scan_swap.tcl
export IBP_SCAN_EXCLUDE   = *u_tap.*

export PDN_TCL               = $(IBP_FLOW_DIR)/pdn.tcl
export IBP_UPPER_STRAP_WIDTH = 2.0
export IBP_UPPER_STRAP_PITCH = 6.0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
