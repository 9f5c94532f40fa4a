# Gorlitz-SAB build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base

WORK := build/flow
RESULTS := $(WORK)/results/asap7/gorlitz_sab/$(FLOW_VARIANT)
REPORTS := $(WORK)/reports/asap7/gorlitz_sab/$(FLOW_VARIANT)
CHECKS := $(WORK)/checks/$(FLOW_VARIANT)
export STAMP_DIR := $(WORK)/stamps/$(FLOW_VARIANT)

ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
STAGE := flow/scripts/stage.sh

# stage inputs
RTL_FILES := $(if $(wildcard rtl/files.f),rtl/files.f $(filter-out rtl/macros/%,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' rtl/files.f | grep -v '^[-+]')),$(sort $(wildcard rtl/*.sv)))
# synthesis reads the flow SDC, which sources func.sdc and common.sdc
SDC_FILES := flow/constraints/common.sdc flow/constraints/func.sdc flow/constraints/flow.sdc
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) flow/config.mk flow/scripts/synth_names.tcl
FLOORPLAN_INPUTS := $(STAMP_DIR)/synth flow/layout.mk flow/outline.mk flow/scripts/scan_swap.tcl flow/scripts/macro_placement.tcl \
  flow/scripts/pass_zones.tcl flow/scripts/pdn.tcl
GLOBAL_PLACE_INPUTS := $(STAMP_DIR)/floorplan flow/scripts/io_placement.tcl flow/scripts/post_global_place.tcl \
  flow/scripts/scan_stitch.tcl
PLACE_INPUTS := $(STAMP_DIR)/global_place flow/scripts/connect_supplies.tcl
SCAN_INPUTS := $(STAMP_DIR)/place tests/scan/run_scan_shift.py tests/scan/scan_shift_tb.sv
CTS_INPUTS := $(STAMP_DIR)/scan flow/scripts/clock_tree.tcl flow/scripts/post_cts.tcl flow/scripts/cts_repair.tcl \
  flow/scripts/move_stranded.tcl
GRT_INPUTS := $(STAMP_DIR)/cts flow/scripts/pre_global_route.tcl flow/scripts/post_global_route.tcl \
  flow/scripts/move_stranded.tcl flow/scripts/grt_hold.tcl flow/constraints/common.sdc flow/constraints/func.sdc \
  flow/constraints/shift.sdc
ROUTE_INPUTS := $(STAMP_DIR)/grt
ECO_INPUTS := $(STAMP_DIR)/route flow/scripts/eco.tcl flow/scripts/clock_eco.tcl flow/scripts/clock_size.tcl flow/scripts/clock_legs.tcl flow/scripts/move_stranded.tcl flow/constraints/common.sdc \
  flow/constraints/func.sdc flow/constraints/shift.sdc
FINAL_INPUTS := $(STAMP_DIR)/eco flow/scripts/final_report.tcl

# stage hooks that flow/config.mk does not name, so that synthesis keeps its stamp
CTS_HOOKS := PRE_CTS_TCL=$(CURDIR)/flow/scripts/clock_tree.tcl POST_CTS_TCL=$(CURDIR)/flow/scripts/post_cts.tcl
FINAL_HOOKS := PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/final_report.tcl

.PHONY: model synth floorplan global_place place scan cts grt grt-report route eco final signoff flow-checks ci-flow placement-report route-estimate layout-image clean-flow
.PHONY: gds-image worst-paths views views-test macro-leads ci ci-function reset-x utilization vt-mix hold-buffers clock-tree own-checks scan-shift

# The test command: sign-off's function checks and the flow through global
# placement with its checks, side by side. ORFS runs its own steps in order
# (-j1), since its step targets depend on each other only through files.
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

# lock, design, bench, coverage and mutants, then the four-state reset simulation
ci-function:
	signoff run signoff/gorlitz_sab.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	python3 flow/checks/four_state_reset.py

# protocol models
model:
	$(MAKE) -C model/murphi model

# flow stages
synth:
	$(STAGE) synth $(RESULTS)/1_synth.odb $(SYNTH_INPUTS) -- \
	  sh -c '$(ORFS) clean_synth && $(ORFS) synth'
	@grep -E "Chip area for top module|cells$$" $(REPORTS)/synth_stat.txt | tail -2

floorplan: synth
	$(STAGE) floorplan $(RESULTS)/2_floorplan.odb $(FLOORPLAN_INPUTS) -- \
	  $(ORFS) do-floorplan

global_place: floorplan
	$(STAGE) global_place $(RESULTS)/3_3_place_gp.odb $(GLOBAL_PLACE_INPUTS) -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: global_place
	$(STAGE) place $(RESULTS)/3_place.odb $(PLACE_INPUTS) -- \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Simulate the chains that global placement stitched before the tree is
# built on them.
scan: place
	$(STAGE) scan $(CHECKS)/scan_shift.log $(SCAN_INPUTS) -- \
	  sh -c 'mkdir -p $(CHECKS) && $(MAKE) --no-print-directory scan-shift SCAN_ODB=$(RESULTS)/3_place.odb \
	    > $(CHECKS)/scan_shift.tmp 2>&1 && mv $(CHECKS)/scan_shift.tmp $(CHECKS)/scan_shift.log || \
	    { tail -20 $(CHECKS)/scan_shift.tmp; exit 1; }'
	@tail -1 $(CHECKS)/scan_shift.log

# Build the trees with the macro clock pins taken off (flow/scripts/clock_tree.tcl),
# hang the macros on early taps (post_cts.tcl), then repair setup and hold in
# a session of its own that reads the SDC with the tree built (cts_repair.tcl).
cts: scan
	$(STAGE) cts $(RESULTS)/4_cts.odb $(CTS_INPUTS) -- \
	  sh -c '$(ORFS) do-4_1_cts $(CTS_HOOKS) && \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair'
	@grep "cts repair: after" $(WORK)/logs/asap7/gorlitz_sab/$(FLOW_VARIANT)/4_2_cts_repair.log

# Global route, with the layer adjustment of pre_global_route.tcl, and its
# repair in post_global_route.tcl with the hold margin of cts_repair.tcl.
# Then repair hold in each sign-off mode (grt_hold.tcl), which rewrites
# 5_1_grt.odb.
grt: cts
	$(STAGE) grt $(RESULTS)/5_1_grt.odb $(GRT_INPUTS) -- \
	  sh -c '$(ORFS) do-5_1_grt HOLD_SLACK_MARGIN=10 SKIP_INCREMENTAL_REPAIR=1 \
	    PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/pre_global_route.tcl \
	    POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/post_global_route.tcl && \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold'
	@grep -E "GRT-0096|GRT-0101|overflow" $(WORK)/logs/asap7/gorlitz_sab/$(FLOW_VARIANT)/5_1_grt.log | tail -4
	@grep -E "grt hold: .*(before|after|result)" $(WORK)/logs/asap7/gorlitz_sab/$(FLOW_VARIANT)/5_1_grt_hold.log

# timing of each mode at both corners after global route, and the
# congestion picture build/gorlitz_sab_grt_congestion.png
grt-report:
	mkdir -p $(CHECKS)
	QT_QPA_PLATFORM=offscreen REPORT_MODE=func REPORT_HEATMAP=$(abspath $(CHECKS))/grt_congestion.csv \
	  $(ORFS) run OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_report.tcl RUN_LOG_NAME_STEM=grt_report_func \
	  > $(CHECKS)/grt_report_func.log 2>&1
	REPORT_MODE=shift $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_report.tcl RUN_LOG_NAME_STEM=grt_report_shift \
	  > $(CHECKS)/grt_report_shift.log 2>&1
	grep -h "grt report:" $(CHECKS)/grt_report_func.log $(CHECKS)/grt_report_shift.log
	python3 flow/scripts/heatmap_image.py $(CHECKS)/grt_congestion.csv build/gorlitz_sab_grt_congestion.png

route: grt
	$(STAGE) route $(RESULTS)/5_route.odb $(ROUTE_INPUTS) -- \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair the hold misses of each sign-off mode on the routed design, from the
# router's result (5_3_fillcell.odb) to 5_4_eco.odb, which then stands as
# 5_route.odb for the final stage. With no miss, the result is the input.
eco: route
	$(STAGE) eco $(RESULTS)/5_4_eco.odb $(ECO_INPUTS) -- \
	  sh -c '$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_INPUT=$(abspath $(RESULTS))/5_3_fillcell.odb ECO_OUTPUT=$(abspath $(RESULTS))/5_4_eco.odb && \
	    cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb'
	@grep -h "eco: .*WNS" $(WORK)/logs/asap7/gorlitz_sab/$(FLOW_VARIANT)/5_4_eco.log

# fill, the final report and the GDS
final: eco
	$(STAGE) final $(RESULTS)/6_final.gds $(FINAL_INPUTS) -- \
	  sh -c '$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report $(FINAL_HOOKS) && $(ORFS) do-gds'

# The hand-off views of the final design (flow/scripts/views.tcl): GDS, LEF,
# netlist, SPEF, each mode's SDC and a Liberty timing model of each mode at
# each corner, and the hold-buffer area figure; then their check
VIEWS := build/views/$(FLOW_VARIANT)
VIEWS_INPUTS := $(STAMP_DIR)/final flow/scripts/views.tcl flow/scripts/eco.tcl flow/constraints/common.sdc \
  flow/constraints/func.sdc flow/constraints/shift.sdc flow/checks/hold_buffers.py
views: final
	$(STAGE) views $(VIEWS)/hold_buffers.txt $(VIEWS_INPUTS) -- \
	  sh -c '$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views \
	    VIEWS_DB=$(abspath $(RESULTS))/6_final.odb VIEWS_DIR=$(abspath $(VIEWS)) && \
	    openroad -python -exit flow/checks/hold_buffers.py --odb $(RESULTS)/6_final.odb > $(VIEWS)/hold_buffers.log && \
	    grep "^hold_buffers:" $(VIEWS)/hold_buffers.log > $(VIEWS)/hold_buffers.txt && rm $(VIEWS)/hold_buffers.log'
	python3 flow/checks/views.py $(VIEWS)

# the views check on bad copies of the views, each of which it must fail
views-test:
	tests/views/bad_views.sh $(VIEWS)

# Every stage to GDS, then sign-off and the project's own checks. Each own
# check reports even when another fails.
signoff: final
	signoff run signoff/gorlitz_sab.toml; status=$$?; \
	  $(MAKE) --no-print-directory -k own-checks scan-shift views || status=1; \
	  exit $$status

# The worst path of each mode, corner and check of the last sign-off run,
# as runs/worst_paths.rst (name the run with SIGNOFF_RUN=)
SIGNOFF_RUN ?= unnamed
worst-paths:
	python3 flow/scripts/worst_paths.py build/signoff/gorlitz_sab/timing $(SIGNOFF_RUN) runs/worst_paths.rst

# Check a placed database: the SDC of each mode and of the flow, macros and
# supplies, signoff's early run and the floorplan targets. The five checks
# run side by side, each into a file of its own, which is printed whole once
# all have ended; any failure fails the target.
CHECK_ODB ?= $(RESULTS)/3_place.odb
FLOW_SETUP_CHECKS := -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
FLOW_CHECKS := design_func design_shift design_flow early floorplan
flow-checks:
	mkdir -p $(CHECKS)
	status=0; pids=""; \
	for sdc in func shift flow; do \
	  flags=$$(test $$sdc = flow && echo "$(FLOW_SETUP_CHECKS)"); \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SDC=$(CURDIR)/flow/constraints/$$sdc.sdc CHECK_SETUP_FLAGS="$$flags" \
	    flow/scripts/check_design.sh $(CHECKS)/design_$$sdc.log \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_design.tcl RUN_LOG_NAME_STEM=check_design_$$sdc \
	    > $(CHECKS)/design_$$sdc.out 2>&1 & pids="$$pids $$!"; \
	done; \
	signoff run signoff/gorlitz_sab.toml --early $(CHECK_ODB) > $(CHECKS)/early.out 2>&1 & pids="$$pids $$!"; \
	openroad -python -exit flow/scripts/check_floorplan.py --odb $(CHECK_ODB) --chains \
	  > $(CHECKS)/floorplan.out 2>&1 & pids="$$pids $$!"; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for check in $(FLOW_CHECKS); do echo "flow-checks: $$check"; cat $(CHECKS)/$$check.out; done; \
	test $$status -eq 0 || echo "flow-checks: FAIL, a check above failed"; \
	exit $$status

# CI: synthesis, floorplan, global and detailed placement, then the checks.
# The checks read the legalized database, since cells of a global placement
# sit off their rows and check_power_grid counts them as unconnected.
ci-flow: place
	$(MAKE) --no-print-directory flow-checks CHECK_ODB=$(RESULTS)/3_place.odb

# slack and worst paths of the placed design in each mode, slow corner
placement-report:
	mkdir -p $(CHECKS)
	for sdc in func shift; do \
	  REPORT_ODB=$(abspath $(RESULTS))/3_place.odb REPORT_SDC=$(CURDIR)/flow/constraints/$$sdc.sdc \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placement_report.tcl RUN_LOG_NAME_STEM=report_$$sdc \
	    > $(CHECKS)/report_$$sdc.log 2>&1 || exit 1; \
	  grep -E "placement report|^Design area|^(worst|tns)" $(CHECKS)/report_$$sdc.log; \
	done

# global route estimate of the placed design
route-estimate:
	mkdir -p $(CHECKS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_estimate.tcl RUN_LOG_NAME_STEM=route_estimate \
	  > $(CHECKS)/route_estimate.log 2>&1
	grep -E "GRT-0096|GRT-0101|overflow|Total" $(CHECKS)/route_estimate.log | tail -20

# picture of the placed design
layout-image: place
	LAYOUT_ODB=$(RESULTS)/3_place.odb LAYOUT_DUMP=$(CHECKS)/layout.boxes \
	  openroad -no_init -exit flow/scripts/layout_dump.tcl
	python3 flow/scripts/layout_image.py $(CHECKS)/layout.boxes build/gorlitz_sab_placed.png

# picture of the final layout from its GDS
gds-image:
	$(PYTHON_EXE) flow/scripts/gds_image.py $(RESULTS)/6_final.gds build/gorlitz_sab_routed.png

clean-flow:
	rm -rf $(WORK)/results/asap7/gorlitz_sab/$(FLOW_VARIANT) $(WORK)/logs/asap7/gorlitz_sab/$(FLOW_VARIANT) \
	  $(WORK)/reports/asap7/gorlitz_sab/$(FLOW_VARIANT) $(WORK)/objects/asap7/gorlitz_sab/$(FLOW_VARIANT) $(STAMP_DIR)

# own checks of the targets that sign-off does not measure
OWN_ODB ?= $(RESULTS)/6_final.odb
CTS_ODB ?= $(RESULTS)/4_cts.odb

# four-state reset simulation of the RTL (Icarus, about 10 s)
reset-x:
	python3 flow/checks/four_state_reset.py

# outline, starting and current utilization; reads 2_floorplan.odb beside the database
utilization:
	openroad -python -exit flow/checks/utilization.py --odb $(OWN_ODB)

# SLVT share of standard cells
vt-mix:
	openroad -python -exit flow/checks/vt_mix.py $(OWN_ODB)

# hold-buffer area by class; before the clock tree it reports a true zero
hold-buffers:
	openroad -python -exit flow/checks/hold_buffers.py --odb $(OWN_ODB)

# skew, insertion delay and macro clock lead per domain and mode at both
# corners; on the routed database with its extracted parasitics, on the clock
# tree database (make clock-tree CTS_ODB=...) with placement estimates
CLOCK_SPEF ?= $(if $(filter %6_final.odb,$(CTS_ODB)),$(RESULTS)/6_final.spef)
clock-tree:
	mkdir -p $(CHECKS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree \
	  CLOCK_ODB=$(abspath $(CTS_ODB)) CLOCK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF)))

# each macro clock pin's arrivals, lead and clock chain in func mode
# (flow/scripts/macro_leads.tcl), on the final database by default
LEAD_ODB ?= $(RESULTS)/6_final.odb
LEAD_SPEF ?= $(RESULTS)/6_final.spef
macro-leads:
	mkdir -p $(CHECKS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/macro_leads.tcl RUN_LOG_NAME_STEM=macro_leads \
	  LEAD_ODB=$(abspath $(LEAD_ODB)) LEAD_SPEF=$(abspath $(LEAD_SPEF)) > $(CHECKS)/macro_leads.log 2>&1 || \
	  { tail -5 $(CHECKS)/macro_leads.log; exit 1; }
	grep "^macro leads:" $(CHECKS)/macro_leads.log | grep -v "^macro leads:   "

own-checks: reset-x utilization vt-mix hold-buffers
	$(MAKE) --no-print-directory clock-tree CTS_ODB=$(OWN_ODB)

# scan shift simulation of every chain (Icarus, about 5 minutes)
PYTHON_EXE ?= python3
SCAN_ODB ?= $(RESULTS)/6_final.odb
scan-shift:
	$(PYTHON_EXE) tests/scan/run_scan_shift.py --odb $(SCAN_ODB) \
	  --map $(RESULTS)/scan_chains.map --work build/scan_shift/$(FLOW_VARIANT)
