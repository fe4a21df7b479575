export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export IBP_FLOW_DIR = $(PROJECT_DIR)/flow

export PLATFORM        = asap7
export DESIGN_NAME     = holme_ibp
export DESIGN_NICKNAME = holme_ibp

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE       = $(PROJECT_DIR)/constraints/holme_ibp_flow.sdc

# inputs bounded by set_max_delay alone, with no input delay
export IBP_ASYNC_INPUTS = rst_n ring_rst_n trst_n

# libraries and corners
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export MACRO_LIB       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

include $(IBP_FLOW_DIR)/synth.mk
include $(IBP_FLOW_DIR)/floorplan.mk
include $(IBP_FLOW_DIR)/place.mk
include $(IBP_FLOW_DIR)/cts.mk
include $(IBP_FLOW_DIR)/route.mk
