FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
RUN ?= main
RTL ?= $(sort $(wildcard rtl/*.sv))

WORK    := $(CURDIR)/build/flow/$(RUN)
RESULTS := $(WORK)/results/asap7/holme_ibp/base
STAMPS  := $(WORK)/stamps

# the platform sets DONT_USE_CELLS itself, so the list is given on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL))" DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = openroad -threads $(NUM_CORES) -no_splash -exit

FLOW_SDC := $(addprefix constraints/holme_ibp_,flow.sdc common.sdc ports_at_speed.sdc crossings.sdc)

# stage inputs, compared by content
SYNTH_INPUTS     := $(RTL) flow/config.mk flow/synth.mk $(FLOW_SDC)
FLOORPLAN_INPUTS := flow/floorplan.mk flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/fill_fences.tcl flow/pdn.tcl
PLACE_INPUTS     := flow/place.mk flow/scan_stitch.tcl flow/place_repair.tcl flow/place_connect.tcl
CTS_INPUTS       := flow/cts.mk flow/cts_detach.tcl flow/cts_gates.tcl flow/cts_repair.tcl flow/clock_trim.tcl flow/clock_arrivals.tcl
GRT_INPUTS       := flow/route.mk flow/grt_report.tcl flow/final_layers.tcl

.PHONY: synth floorplan place cts grt route final ci-flow ir-floorplan check-floorplan-bad picture FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# a stamp is rewritten only when the hash of its inputs changes, so make's
# date comparison against it follows content
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) clean_place
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) clean_cts
	$(ORFS) do-cts

# clean_route also removes the detailed route, which follows from this one
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sum
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds

ci-flow: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks IBP_CHECK_DB=3_place.odb
	$(OPENROAD) -log $(WORK)/check_floorplan.log -db $(RESULTS)/3_place.odb scripts/check_floorplan.tcl
	signoff run signoff/holme_ibp.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb --out build/signoff-early

# static drop at the floorplan, 4 mW a macro and the logic estimate in mW
IBP_LOGIC_MW ?= 35
ir-floorplan: $(RESULTS)/2_floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_floorplan.tcl RUN_LOG_NAME_STEM=ir_floorplan \
		IBP_LOGIC_MW=$(IBP_LOGIC_MW) IBP_IR_DIR=$(WORK)/ir_floorplan

# placement picture for the run records, coloured by unit
picture: $(RESULTS)/3_place.odb
	PICTURE_SHAPES=$(WORK)/place_shapes.txt $(OPENROAD) -db $< flow/picture_shapes.tcl
	$(PYTHON_EXE) flow/picture.py $(WORK)/place_shapes.txt runs/holme_ibp_place.png

# check_floorplan.tcl must reject a placed database with one macro turned to R0
check-floorplan-bad: $(RESULTS)/3_place.odb
	BAD_DB=$(WORK)/rotated_macro.odb $(OPENROAD) -db $< tests/cases/rotated_macro.tcl
	! $(OPENROAD) -log $(WORK)/check_floorplan_bad.log -db $(WORK)/rotated_macro.odb scripts/check_floorplan.tcl

# testbench, mutants and the flow through placement, as CI runs them
SIGNOFF_JOBS := 8

.PHONY: bench ci

bench:
	signoff run signoff/holme_ibp.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-bench

ci:
	signoff run signoff/holme_ibp.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff-ci
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-bad
