FLOW_HOME ?= /opt/orfs/flow
# the Python that the project's scripts run under; the layout picture needs
# one with the klayout module. An empty environment takes python3 from PATH.
PYTHON_EXE ?= python3
NUM_CORES := 8
RUN ?= main
RTL ?= $(sort $(wildcard rtl/*.sv))

WORK    := $(CURDIR)/build/flow/$(RUN)
FLOW_VARIANT ?= base
RESULTS := $(WORK)/results/asap7/holme_ibp/$(FLOW_VARIANT)
STAMPS  := $(WORK)/stamps

# the platform sets DONT_USE_CELLS itself, so the list is given on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_CALL = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
ORFS = $(ORFS_CALL) VERILOG_FILES="$(abspath $(RTL))"

OPENROAD = openroad -threads $(NUM_CORES) -no_splash -exit

FLOW_SDC := $(addprefix constraints/holme_ibp_,flow.sdc common.sdc ports_at_speed.sdc)

# stage inputs, compared by content
SYNTH_INPUTS     := $(RTL) flow/config.mk flow/synth.mk $(FLOW_SDC)
FLOORPLAN_INPUTS := flow/floorplan.mk flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/fill_fences.tcl flow/pdn.tcl
PLACE_INPUTS     := flow/place.mk flow/spares.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/place_connect.tcl
CTS_INPUTS       := flow/cts.mk flow/cts_detach.tcl flow/cts_gates.tcl flow/cts_repair.tcl flow/clock_trim.tcl flow/clock_arrivals.tcl
GRT_INPUTS       := flow/route.mk flow/grt_repair.tcl flow/final_layers.tcl
ECO_INPUTS       := flow/eco_extract.tcl flow/eco.tcl flow/eco_swap.tcl $(FLOW_SDC)

.PHONY: synth floorplan place cts grt route final ci-flow ir-floorplan check-floorplan-bad picture FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# A stamp is rewritten only when the hash of its inputs changes, so make's
# date comparison against it follows content. Each make hashes into a file
# of its own, because make signoff builds one change beside the other's checks.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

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

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# The routed stage runs in two sessions. flow/eco_extract.tcl names nets apart
# from instances, writes 5_4_eco_in.odb and extracts it; flow/eco.tcl repairs
# what that extraction shows, routes the changes and writes 5_route.odb.
# Sign-off read run r10's worst path after the swaps 15 ps slower than this
# stage did (-6.9 against +8.1 ps), for a cause not yet found, so the swaps
# aim 20 ps above zero.
IBP_ECO_REPAIR       ?= 1
IBP_ECO_SETUP_MARGIN ?= 20
IBP_ECO_HOLD_MARGIN  ?= 0
# port registers this many ps after their own mean get faster leaf buffers
IBP_ECO_PORT_LATE    ?= 20
$(RESULTS)/5_4_eco_in.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract

$(RESULTS)/5_route.odb: $(RESULTS)/5_4_eco_in.odb
	rm -f $(RESULTS)/5_4_eco_swaps.txt $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco IBP_ECO_REPAIR=$(IBP_ECO_REPAIR) \
		IBP_ECO_SETUP_MARGIN=$(IBP_ECO_SETUP_MARGIN) IBP_ECO_HOLD_MARGIN=$(IBP_ECO_HOLD_MARGIN) \
		IBP_ECO_PORT_LATE=$(IBP_ECO_PORT_LATE)
	if [ -f $(RESULTS)/5_4_eco_swaps.txt ]; then \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap; \
	fi
	test -s $(RESULTS)/5_route.odb

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds

# The checks of the placed database read it side by side, each into a log of
# its own that is printed once all have ended; each one's status counts.
ci-flow: $(RESULTS)/3_place.odb
	status=0; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks IBP_CHECK_DB=3_place.odb \
		> $(WORK)/ci_checks.out 2>&1 & checks=$$!; \
	signoff run signoff/holme_ibp.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb --out build/signoff-early \
		> $(WORK)/signoff_early.out 2>&1 & early=$$!; \
	$(OPENROAD) -log $(WORK)/check_floorplan.log -db $(RESULTS)/3_place.odb scripts/check_floorplan.tcl \
		> /dev/null 2>&1 || { echo "ci-flow: check_floorplan.tcl failed"; status=1; }; \
	cat $(WORK)/check_floorplan.log; \
	$(MAKE) --no-print-directory check-floorplan-bad || { echo "ci-flow: check-floorplan-bad failed"; status=1; }; \
	IBP_DB=$(RESULTS)/3_place.odb $(FIGURE_OPENROAD) scripts/layout_figures.tcl > $(WORK)/layout_figures.out 2>&1 \
		|| { echo "ci-flow: layout_figures.tcl failed"; status=1; }; \
	cat $(WORK)/layout_figures.out; \
	$(MAKE) --no-print-directory latch-distance-bad || { echo "ci-flow: latch-distance-bad failed"; status=1; }; \
	wait $$checks || { echo "ci-flow: ci_checks.tcl failed"; status=1; }; \
	cat $(WORK)/ci_checks.out; \
	wait $$early || { echo "ci-flow: the early sign-off run failed"; status=1; }; \
	cat $(WORK)/signoff_early.out; \
	exit $$status

# static drop at the floorplan, 4 mW a macro and the logic estimate in mW
IBP_LOGIC_MW ?= 35
ir-floorplan: $(RESULTS)/2_floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_floorplan.tcl RUN_LOG_NAME_STEM=ir_floorplan \
		IBP_LOGIC_MW=$(IBP_LOGIC_MW) IBP_IR_DIR=$(WORK)/ir_floorplan

# layout picture for the run records, coloured by unit, fill left out
PICTURE_DB  ?= $(RESULTS)/6_final.odb
PICTURE_PNG ?= runs/holme_ibp_layout.png
picture:
	PICTURE_SHAPES=$(WORK)/layout_shapes.txt $(OPENROAD) -db $(PICTURE_DB) flow/picture_shapes.tcl
	$(PYTHON_EXE) flow/picture.py $(WORK)/layout_shapes.txt $(PICTURE_PNG)

# Figures that sign-off does not judge, on the routed database unless DB names
# another. Utilization is judged on the placed database, before the clock
# tree, and only reported on a later one. Each corner runs in its own session.
DB        ?= $(RESULTS)/6_final.odb
SPEF      ?= $(DB:.odb=.spef)
PLACED_DB ?= $(RESULTS)/3_place.odb
FIGURES   ?= $(WORK)/figures
FIGURE_THREADS := 4
FIGURE_OPENROAD = openroad -threads $(FIGURE_THREADS) -no_splash -exit
# the specification's port-register target, judged by scripts/clock_insertion.tcl
IBP_PORT_SKEW_PS ?= 30
IBP_PENDING      ?= $(CURDIR)/signoff/pending
FIGURE_RUN = $(ORFS) run NUM_CORES=$(FIGURE_THREADS) LOG_DIR=$(abspath $(FIGURES)) IBP_SPEF=$(abspath $(SPEF)) \
	IBP_PORT_SKEW_PS=$(IBP_PORT_SKEW_PS) IBP_PENDING=$(abspath $(IBP_PENDING))

.PHONY: figures ir-loads utilization-bad aspect-bad slvt-bad latch-distance-bad clock-figures-bad port-skew-bad port-set-bad ir-loads-bad

figures:
	status=0; \
	$(FIGURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=clock_ss CORNERS=slow \
		IBP_DB=$(abspath $(DB)) || status=1; \
	$(FIGURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=clock_ff CORNERS=fast \
		IBP_DB=$(abspath $(DB)) || status=1; \
	IBP_DB=$(DB) $(FIGURE_OPENROAD) scripts/layout_figures.tcl || status=1; \
	IBP_DB=$(PLACED_DB) $(FIGURE_OPENROAD) scripts/layout_figures.tcl || status=1; \
	exit $$status

# Activity of the bench's full_rate and mbist runs, traced on the RTL. The
# trace is compiled without optimization, in minutes rather than a quarter
# of an hour.
TRACE := $(abspath $(FIGURES))/trace
CORE_PERIOD_NS := 1.111
BENCH_SOURCES ?= model/ibp_model.sv tb/holme_ibp_tb.sv
TRACE_SOURCES := $(filter %_pkg.sv,$(RTL)) $(filter-out %_pkg.sv,$(RTL)) tb/fakeram_256x64_model.sv \
	scripts/icg_model.sv $(BENCH_SOURCES) scripts/bench_trace.sv

$(TRACE)/obj/bench_trace: $(TRACE_SOURCES)
	mkdir -p $(TRACE)
	verilator --binary --timing --trace --trace-max-width 8192 --trace-max-array 64 -Wno-fatal -Wno-lint -Wno-style \
		--top-module bench_trace --timescale 1ns/1ps -j $(FIGURE_THREADS) --output-split 20000 \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(TRACE)/obj -o bench_trace $^

$(TRACE)/%.vcd: $(TRACE)/obj/bench_trace
	$< +test=$* +period_ns=$(CORE_PERIOD_NS) +vcd=$@.part > $(TRACE)/$*.log
	grep -q "BENCH PASS" $(TRACE)/$*.log
	mv $@.part $@

$(TRACE)/full_rate.activity: $(TRACE)/full_rate.vcd scripts/vcd_activity.py
	$(PYTHON_EXE) scripts/vcd_activity.py $< $(TRACE)/full_rate.log full_rate_from_ns full_rate_to_ns $(CORE_PERIOD_NS) $@

$(TRACE)/mbist.activity: $(TRACE)/mbist.vcd scripts/vcd_activity.py
	$(PYTHON_EXE) scripts/vcd_activity.py $< $(TRACE)/mbist.log mbist_from_ns mbist_to_ns $(CORE_PERIOD_NS) $@ \
		--while u_mbist.running

# static drop at 1.25 times the full-rate lookup and the all-macro MBIST loads
IBP_MACRO_MW   ?= 4
IBP_LOAD_SCALE ?= 1.25
IR_RUN = $(FIGURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/ir_loads.tcl CORNERS=slow IBP_IR_DIR=$(abspath $(FIGURES))/ir \
	IBP_MACRO_MW=$(IBP_MACRO_MW) IBP_LOAD_SCALE=$(IBP_LOAD_SCALE)

ir-loads: $(TRACE)/full_rate.activity $(TRACE)/mbist.activity
	status=0; \
	$(IR_RUN) RUN_LOG_NAME_STEM=ir_full_rate IBP_DB=$(abspath $(DB)) IBP_LOAD=full_rate \
		IBP_ACTIVITY=$(TRACE)/full_rate.activity || status=1; \
	$(IR_RUN) RUN_LOG_NAME_STEM=ir_mbist IBP_DB=$(abspath $(DB)) IBP_LOAD=mbist \
		IBP_ACTIVITY=$(TRACE)/mbist.activity || status=1; \
	exit $$status

# each of these passes only when its check fails on the bad input
utilization-bad:
	mkdir -p $(FIGURES)
	CORE_CUT_X=0.1 CORE_CUT_Y=0.1 BAD_DB=$(FIGURES)/core_cut.odb $(FIGURE_OPENROAD) -db $(PLACED_DB) tests/cases/core_cut.tcl
	! IBP_DB=$(FIGURES)/core_cut.odb $(FIGURE_OPENROAD) scripts/layout_figures.tcl > $(FIGURES)/utilization_bad.log
	grep "utilization at placement .* FAIL" $(FIGURES)/utilization_bad.log

aspect-bad:
	mkdir -p $(FIGURES)
	CORE_CUT_X=0 CORE_CUT_Y=0.2 BAD_DB=$(FIGURES)/core_squat.odb $(FIGURE_OPENROAD) -db $(PLACED_DB) tests/cases/core_cut.tcl
	! IBP_DB=$(FIGURES)/core_squat.odb $(FIGURE_OPENROAD) scripts/layout_figures.tcl > $(FIGURES)/aspect_bad.log
	grep "aspect ratio .* FAIL" $(FIGURES)/aspect_bad.log

slvt-bad:
	mkdir -p $(FIGURES)
	BAD_DB=$(FIGURES)/slvt_swap.odb $(FIGURE_OPENROAD) -db $(PLACED_DB) tests/cases/slvt_swap.tcl
	! IBP_DB=$(FIGURES)/slvt_swap.odb $(FIGURE_OPENROAD) scripts/layout_figures.tcl > $(FIGURES)/slvt_bad.log
	grep "SLVT share .* FAIL" $(FIGURES)/slvt_bad.log

latch-distance-bad:
	mkdir -p $(FIGURES)
	BAD_DB=$(FIGURES)/latch_moved.odb $(FIGURE_OPENROAD) -db $(PLACED_DB) tests/cases/latch_moved.tcl
	! IBP_DB=$(FIGURES)/latch_moved.odb $(FIGURE_OPENROAD) scripts/layout_figures.tcl > $(FIGURES)/latch_bad.log
	grep "lockup latch to launching flop .* FAIL" $(FIGURES)/latch_bad.log

clock-figures-bad:
	mkdir -p $(FIGURES)
	BAD_DB=$(abspath $(FIGURES))/unclocked_gate.odb $(FIGURE_OPENROAD) -db $(DB) tests/cases/unclocked_gate.tcl
	! $(FIGURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=clock_bad CORNERS=slow \
		IBP_DB=$(abspath $(FIGURES))/unclocked_gate.odb > $(FIGURES)/clock_bad.out
	grep "clock_insertion: FAIL .* registers with no clock arrival" $(FIGURES)/clock_bad.out

# a port-register target of 10 ps, which no tree here meets, with a pending
# list that does not hold the miss
port-skew-bad:
	mkdir -p $(FIGURES)
	! $(FIGURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=port_skew_bad CORNERS=slow \
		IBP_DB=$(abspath $(DB)) IBP_PORT_SKEW_PS=10 IBP_PENDING=$(CURDIR)/tests/cases/pending_without_port_row \
		> $(FIGURES)/port_skew_bad.out
	grep "clock_insertion: FAIL port registers .* target 10 ps: miss, not listed" $(FIGURES)/port_skew_bad.out

# the flow's port groups without the prefetch ports, which the constraints' rule still finds
port-set-bad:
	mkdir -p $(FIGURES)
	! $(FIGURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=port_set_bad CORNERS=slow \
		IBP_DB=$(abspath $(DB)) IBP_PORT_GROUPS="fe_* pr_* fill_* rt_*" > $(FIGURES)/port_set_bad.out
	grep "clock_insertion: FAIL port registers: .* in one set only" $(FIGURES)/port_set_bad.out

ir-loads-bad: $(TRACE)/full_rate.activity
	mkdir -p $(FIGURES)
	BAD_DB=$(abspath $(FIGURES))/lost_bumps.odb $(FIGURE_OPENROAD) -db $(DB) tests/cases/lost_bumps.tcl
	! $(IR_RUN) RUN_LOG_NAME_STEM=ir_bad IBP_IR_DIR=$(abspath $(FIGURES))/ir_bad \
		IBP_DB=$(abspath $(FIGURES))/lost_bumps.odb IBP_LOAD=full_rate IBP_ACTIVITY=$(TRACE)/full_rate.activity \
		> $(FIGURES)/ir_bad.out
	grep "| full_rate | VDD .* FAIL" $(FIGURES)/ir_bad.out

# check_floorplan.tcl must reject a placed database with one macro turned to R0
check-floorplan-bad: $(RESULTS)/3_place.odb
	BAD_DB=$(WORK)/rotated_macro.odb $(OPENROAD) -db $< tests/cases/rotated_macro.tcl
	! $(OPENROAD) -log $(WORK)/check_floorplan_bad.log -db $(WORK)/rotated_macro.odb scripts/check_floorplan.tcl

# testbench, mutants and the flow through placement, as CI runs them
SIGNOFF_JOBS := 8

.PHONY: bench ci ci-simulation

bench:
	signoff run signoff/holme_ibp.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-bench

# four-state simulation in Icarus from unknown registers through the reset of all three domains. Icarus does not
# read the RTL's selects of packed structures in arrays, so Yosys first writes the RTL as plain Verilog, with its
# processes turned into multiplexers and flip-flops and nothing optimized.
XCHECK_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
XCHECK_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_DIR    ?= build/xcheck
XCHECK_RTL    ?= $(RTL)
XCHECK_TB     ?= tb/holme_ibp_xcheck_tb.sv

.PHONY: xcheck xcheck-bad status-sim status-sim-bad

xcheck:
	@mkdir -p $(XCHECK_DIR)
	yosys -q -l $(XCHECK_DIR)/yosys.log -p "read_liberty -lib $(XCHECK_LIB); \
		read_slang --top holme_ibp $(XCHECK_RTL) tb/fakeram_256x64_model.sv; proc; \
		write_verilog -noattr $(XCHECK_DIR)/holme_ibp.v"
	iverilog -g2012 -o $(XCHECK_DIR)/xcheck.vvp -s holme_ibp_xcheck_tb \
		$(XCHECK_TB) $(XCHECK_DIR)/holme_ibp.v $(XCHECK_MODELS)
	vvp -n $(XCHECK_DIR)/xcheck.vvp > $(XCHECK_DIR)/xcheck.log
	@grep -v '\$$finish' $(XCHECK_DIR)/xcheck.log
	@grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# xcheck must fail on a copy of the RTL whose prefetch queue has no reset
xcheck-bad:
	rm -rf build/xcheck/bad
	mkdir -p build/xcheck/bad/rtl
	cp $(RTL) build/xcheck/bad/rtl/
	patch -s -d build/xcheck/bad -p1 < tests/cases/prefetch_queue_unreset.patch
	! $(MAKE) --no-print-directory xcheck XCHECK_DIR=build/xcheck/bad XCHECK_RTL="$(addprefix build/xcheck/bad/,$(RTL))"
	grep -q 'pf_valid is unknown' build/xcheck/bad/xcheck.log

# status reads of the TAP alone while done and running arrive around a tck edge
STATUS_DIR ?= build/status
STATUS_TAP ?= rtl/ibp_tap.sv

status-sim:
	@mkdir -p $(STATUS_DIR)
	iverilog -g2012 -o $(STATUS_DIR)/status.vvp -s ibp_tap_status_tb \
		tb/ibp_tap_status_tb.sv $(STATUS_TAP) rtl/ibp_sync.sv
	vvp -n $(STATUS_DIR)/status.vvp > $(STATUS_DIR)/status.log
	@grep -m 20 '^ERROR' $(STATUS_DIR)/status.log || true
	@grep -A 1 'reads, .* errors' $(STATUS_DIR)/status.log
	@grep -qx 'STATUS PASS' $(STATUS_DIR)/status.log

# status-sim must fail on a copy of the TAP that captures running without masking it by done
status-sim-bad:
	rm -rf build/status/bad
	mkdir -p build/status/bad/rtl
	cp rtl/ibp_tap.sv build/status/bad/rtl/
	patch -s -d build/status/bad -p1 < tests/cases/tap_status_running_unmasked.patch
	! $(MAKE) --no-print-directory status-sim STATUS_DIR=build/status/bad STATUS_TAP=build/status/bad/rtl/ibp_tap.sv
	grep -q '^ERROR fault case: read 0x800001' build/status/bad/status.log

# The simulations run beside the flow through placement, each with its own
# threads, and the simulations' log follows the flow's.
ci:
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory ci-simulation > build/ci-simulation.log 2>&1 & simulation=$$!; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	wait $$simulation || status=1; \
	cat build/ci-simulation.log; \
	exit $$status

ci-simulation:
	signoff run signoff/holme_ibp.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff-ci
	$(MAKE) xcheck
	$(MAKE) xcheck-bad
	$(MAKE) status-sim
	$(MAKE) status-sim-bad

# The whole rebuild, outside CI: every stage to GDS, then the sign-off run and
# the project's own checks side by side. Every check runs even when one
# before it fails. SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
PROJECT_CHECKS := scan-sim mbist-sim figures ir-loads xcheck status-sim views
.PHONY: signoff project-checks
signoff: final
	status=0; \
	$(MAKE) --no-print-directory project-checks > $(WORK)/project_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/holme_ibp.toml -D run=$(RUN) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/holme_ibp || status=1; \
	wait $$checks || status=1; \
	cat $(WORK)/project_checks.log; \
	exit $$status

project-checks:
	status=0; \
	for check in $(PROJECT_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { status=1; echo "project-checks: $$check FAILED"; }; \
	done; \
	exit $$status

# Hand-off views of the routed block: a timing model for each corner, each in
# a session of its own, the abstract, netlist and parasitics, the constraints
# of every mode, one session a mode, and the scan chain description
VIEWS ?= $(WORK)/views
IBP_VIEW_TOLERANCE ?= 5
VIEW_COMPARE = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/compare_views.tcl IBP_VIEW_DIR=$(abspath $(VIEWS))
VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl IBP_VIEW_DIR=$(abspath $(VIEWS))
VIEW_FILES := holme_ibp_SS.lib holme_ibp_FF.lib holme_ibp.lef holme_ibp.v holme_ibp.spef \
	$(foreach mode,func mbist shift capture,holme_ibp_$(mode).sdc) holme_ibp_scan.json holme_ibp_scan.txt
.PHONY: views views-bad
views:
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_ss CORNERS=slow IBP_VIEW_CORNER=SS
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_ff CORNERS=fast IBP_VIEW_CORNER=FF
	for mode in func mbist shift capture; do \
		$(VIEW_RUN) RUN_LOG_NAME_STEM=views_$$mode CORNERS=slow IBP_VIEW_CORNER=SS IBP_VIEW_SDC=$$mode || exit 1; \
	done
	$(call SCAN_DESCRIPTION,$(VIEWS)/holme_ibp.v,$(VIEWS)/holme_ibp_scan) --source $(RESULTS)/6_final.odb
	for view in $(VIEW_FILES); do test -s $(VIEWS)/$$view || { echo "views: no $$view"; exit 1; }; done
	status=0; \
	$(VIEW_COMPARE) RUN_LOG_NAME_STEM=view_arcs_ss CORNERS=slow IBP_VIEW_TOLERANCE=$(IBP_VIEW_TOLERANCE) || status=1; \
	$(VIEW_COMPARE) RUN_LOG_NAME_STEM=view_arcs_ff CORNERS=fast IBP_VIEW_TOLERANCE=$(IBP_VIEW_TOLERANCE) || status=1; \
	exit $$status

# compare_views.tcl must fail on a model with one arc scaled and on one with an arc missing
views-bad:
	mkdir -p $(VIEWS)/bad
	$(PYTHON_EXE) tests/cases/view_arc_change.py scale pr_valid rising_edge 1.25 $(VIEWS)/holme_ibp_SS.lib $(VIEWS)/bad/scaled_SS.lib
	! $(VIEW_COMPARE) RUN_LOG_NAME_STEM=view_arcs_scaled CORNERS=slow IBP_VIEW_LIB=$(abspath $(VIEWS))/bad/scaled_SS.lib \
		IBP_VIEW_TOLERANCE=100 > $(VIEWS)/bad/scaled.out
	grep "compare_views: FAIL at SS, 2 arcs .*pr_valid, rise.*pr_valid, fall" $(VIEWS)/bad/scaled.out
	$(PYTHON_EXE) tests/cases/view_arc_change.py drop fe_valid setup_rising $(VIEWS)/holme_ibp_SS.lib $(VIEWS)/bad/dropped_SS.lib
	! $(VIEW_COMPARE) RUN_LOG_NAME_STEM=view_arcs_dropped CORNERS=slow IBP_VIEW_LIB=$(abspath $(VIEWS))/bad/dropped_SS.lib \
		IBP_VIEW_TOLERANCE=$(IBP_VIEW_TOLERANCE) > $(VIEWS)/bad/dropped.out
	grep "compare_views: FAIL 1 arcs missing from .*fe_valid setup_rising" $(VIEWS)/bad/dropped.out

# Scan shift and MBIST on a netlist written from SIM_DB. Verilator runs the
# kit's combinational models with tb/asap7_sequential_cells.v in about a
# minute, and since it has no X every run repeats from all-zero, all-one and
# random starting states. SIM_TOOL=icarus runs the kit's own models in four
# states instead, once, in about 20 minutes for the shift.
SIM_DB      ?= $(RESULTS)/6_final.odb
SIM_DIR     ?= build/scan_helper/$(basename $(notdir $(SIM_DB)))
SIM_TOOL    ?= verilator
SIM_THREADS := 4
KIT_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

ifeq ($(SIM_TOOL),icarus)
SIM_STARTS := 0
SIM_BUILD = iverilog -g2012 -s $(1) -o $(2)/sim $(3) $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)
SIM_RUN = vvp -n $(1)/sim
else
SIM_STARTS := 0 1 2
SIM_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
	--x-initial unique --x-assign unique -j $(SIM_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	--top-module $(1) -Mdir $(2) -o sim $(3) tb/asap7_sequential_cells.v \
	$(addprefix $(KIT_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
SIM_RUN = $(1)/sim +verilator+rand+reset+$$start +verilator+seed+$$((start + 1))
endif

# the kit models exist in RVT only, and the other flavours share their functions
RVT_NETLIST = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g'

SCAN_NETLIST ?= $(SIM_DIR)/holme_ibp.v
SCAN_PLUSARGS ?=
SCAN_WORK = $(dir $(SCAN_NETLIST))
SCAN_CHAINS = $(PYTHON_EXE) scripts/scan_chains.py $(SCAN_NETLIST) --models $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) \
	tb/fakeram_256x64_model.sv --chains 16 --balance 1.02 --branch-root clk_core \
	--exempt 'u_tap.*' 'u_core_reset.*' 'u_ring_reset.*'

# scan chain description for chip test, from netlist $(1) to $(2).json and $(2).txt
SCAN_DESCRIPTION = $(PYTHON_EXE) scripts/scan_description.py $(1) --models $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) \
	tb/fakeram_256x64_model.sv --chains 16 --json $(2).json --summary $(2).txt

MBIST_MACRO_MODEL ?= tb/fakeram_256x64_model.sv
MBIST_WORK ?= $(SIM_DIR)/mbist

.PHONY: sim-netlist scan-sim scan-check scan-sim-bad scan-description-bad mbist-sim mbist-check mbist-sim-bad

sim-netlist:
	mkdir -p $(SIM_DIR)
	NETLIST=$(SIM_DIR)/holme_ibp.v openroad -threads $(SIM_THREADS) -no_splash -exit -db $(SIM_DB) scripts/write_netlist.tcl
	$(RVT_NETLIST) $(SIM_DIR)/holme_ibp.v > $(SIM_DIR)/holme_ibp_rvt.v

scan-sim: sim-netlist
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(SIM_DIR)/holme_ibp.v

# chains traced in the netlist, shifted, then held to the scan targets
scan-check:
	$(SCAN_CHAINS) --chain-file $(SCAN_WORK)chains.hex
	$(RVT_NETLIST) $(SCAN_NETLIST) > $(SCAN_WORK)holme_ibp_rvt.v
	mkdir -p $(SCAN_WORK)scan
	$(call SIM_BUILD,holme_ibp_scan_tb,$(SCAN_WORK)scan,tb/holme_ibp_scan_tb.sv $(SCAN_WORK)holme_ibp_rvt.v \
		tb/fakeram_256x64_model.sv) > $(SCAN_WORK)scan/build.log 2>&1 \
		|| { grep -A2 -i "error" $(SCAN_WORK)scan/build.log | head -n 30; exit 1; }
	for start in $(SIM_STARTS); do \
		$(call SIM_RUN,$(SCAN_WORK)scan) +chains=$(SCAN_WORK)chains.hex $(SCAN_PLUSARGS) > $(SCAN_WORK)scan/run_$$start.log 2>&1; \
		grep "shift cycles\|^SCAN" $(SCAN_WORK)scan/run_$$start.log; \
		grep -q "^SCAN PASS" $(SCAN_WORK)scan/run_$$start.log || exit 1; \
	done
	$(SCAN_CHAINS) --figures

# one SI rewired past a flop must fail the chain figures, one SE tied low
# must fail the shift, and scan_en changed 6 ns before the capture edge must
# break the multicycle that the flow gives it
scan-sim-bad: sim-netlist
	mkdir -p $(SIM_DIR)/skip $(SIM_DIR)/scan_enable $(SIM_DIR)/scan_enable_late
	$(PYTHON_EXE) tests/cases/scan_rewire.py skip $(SIM_DIR)/holme_ibp.v $(SIM_DIR)/skip/holme_ibp.v
	! $(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(SIM_DIR)/skip/holme_ibp.v > $(SIM_DIR)/skip/check.log 2>&1
	grep "is on no chain" $(SIM_DIR)/skip/check.log
	$(PYTHON_EXE) tests/cases/scan_rewire.py scan-enable $(SIM_DIR)/holme_ibp.v $(SIM_DIR)/scan_enable/holme_ibp.v
	! $(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(SIM_DIR)/scan_enable/holme_ibp.v \
		> $(SIM_DIR)/scan_enable/check.log 2>&1
	grep "^SCAN FAIL" $(SIM_DIR)/scan_enable/check.log
	cp $(SIM_DIR)/holme_ibp.v $(SIM_DIR)/scan_enable_late/holme_ibp.v
	! $(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(SIM_DIR)/scan_enable_late/holme_ibp.v \
		SCAN_PLUSARGS=+scan_en_lead_ns=6 > $(SIM_DIR)/scan_enable_late/check.log 2>&1
	grep "^scan_en timing: .* under nine clk_core periods" $(SIM_DIR)/scan_enable_late/scan/run_0.log
	grep "^SCAN FAIL: .* break the multicycle" $(SIM_DIR)/scan_enable_late/check.log

# one SI rewired past a flop leaves that flop on no chain, which the scan
# description must refuse
scan-description-bad: sim-netlist
	mkdir -p $(SIM_DIR)/skip
	$(PYTHON_EXE) tests/cases/scan_rewire.py skip $(SIM_DIR)/holme_ibp.v $(SIM_DIR)/skip/holme_ibp.v
	! $(call SCAN_DESCRIPTION,$(SIM_DIR)/skip/holme_ibp.v,$(SIM_DIR)/skip/holme_ibp_scan) > $(SIM_DIR)/skip/description.log 2>&1
	grep "scan_description: FAIL 1 scan flop on no chain" $(SIM_DIR)/skip/description.log

mbist-sim: sim-netlist
	$(MAKE) --no-print-directory mbist-check

# MBIST started and read through the TAP, at just under 900 MHz
mbist-check:
	mkdir -p $(MBIST_WORK)
	$(call SIM_BUILD,holme_ibp_mbist_tb,$(MBIST_WORK),tb/holme_ibp_mbist_tb.sv $(SIM_DIR)/holme_ibp_rvt.v \
		$(MBIST_MACRO_MODEL)) > $(MBIST_WORK)/build.log 2>&1 \
		|| { grep -A2 -i "error" $(MBIST_WORK)/build.log | head -n 30; exit 1; }
	for start in $(SIM_STARTS); do \
		$(call SIM_RUN,$(MBIST_WORK)) > $(MBIST_WORK)/run_$$start.log 2>&1; \
		grep "^status\|^macro\|MBIST" $(MBIST_WORK)/run_$$start.log; \
		grep -q "^MBIST PASS" $(MBIST_WORK)/run_$$start.log || exit 1; \
	done

# macro 5 inverts bit 17 on reads of 0x5A, which the status must report
mbist-sim-bad: sim-netlist
	! $(MAKE) --no-print-directory mbist-check MBIST_MACRO_MODEL=tests/cases/fakeram_256x64_corrupt.sv \
		MBIST_WORK=$(SIM_DIR)/mbist_corrupt > $(SIM_DIR)/mbist_corrupt.log 2>&1
	grep "^status .* done 1 fail 0x020 address 0x5a macro 5" $(SIM_DIR)/mbist_corrupt.log
	grep "^MBIST FAIL" $(SIM_DIR)/mbist_corrupt.log
