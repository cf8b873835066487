# Alfalfa-KNN: synthesis, layout, views and sign-off of both levels

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

THREADS ?= 8
BUILD := build

# variant
# The released block has K = 20. The derivative K16 (make VARIANT=k16 TARGET, or make k16) builds the same
# sources at K = 16 into folders of its own, closed at 938 ps under the 1,066 MHz constraints, with the
# outline of its own trial and the settings of flow/query_tile/k16.tcl.
VARIANT ?=
ifeq ($(VARIANT),k16)
RTL_DEFINES := KNN_K=16
VARIANT_SUFFIX := _k16
QUERY_TILE_FLOW_SDC := constraints/query_tile.func.sdc
ALFALFA_KNN_FLOW_SDC := constraints/alfalfa_knn.func.sdc
QT_VARIANT_SETTINGS := flow/query_tile/k16.tcl
# The trial through the tree at the plan's 2,130 um2 left 2,118.0 um2 of the design's own cells, taps
# included (make VARIANT=k16 QT=build/query_tile_k16_trial FLOW_TILE_CELL_AREA=2130 query_tile-cts, and
# the utilization check on its tree), which sets the outline at 58%.
FLOW_TILE_CELL_AREA ?= 2118.0
else ifneq ($(VARIANT),)
$(error VARIANT is k16 or empty, not $(VARIANT))
endif

# kit
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT)/lib/NLDM
kit_libs = $(KIT_LIBS)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
    $(foreach vt,LVT SLVT,$(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
        $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
        $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
        $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call kit_libs,SS)
TYPICAL_LIBS := $(call kit_libs,TT)
FAST_LIBS := $(call kit_libs,FF)
SDC_PROCS_DIR := /opt/signoff

include tools/tools.mk

# content stamps
# A stamp holds the hash of a stage's inputs and the text given to it (settings, tool versions), and is
# rewritten only when that hash changes. Stages depend on stamps, so they rerun when the content of an
# input changes and never for its date alone.
.PHONY: FORCE
FORCE:
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Runs a step with its log in LOG, and shows the log's end if the step fails.
logged = > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

.PHONY: all signoff release ci clean
all: query_tile alfalfa_knn

# SIGNOFF_FLAGS goes to every whole sign-off run, for example --record after a change that moves the
# figures. A release is the whole sign-off of both levels under the release bars.
SIGNOFF_FLAGS ?=
release:
	$(MAKE) signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"

# The four parts run side by side, because the top's mutant survivors and the mutant proofs each keep only
# one to four cores busy for minutes. In sequence they took 22 minutes.
CI_JOBS ?= 4
ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-function ci-tile ci-top ci-checks ci-k16
	@echo "ci: 5 passed, 0 failed (function checks of both levels at both grades, tile flow, top flow, own checks, derivative K16)"

# CI of the derivative: its function checks with coverage and mutants at K = 16, both levels' flow through
# placement with their floorplan checks, equivalence and sign-off's early judgement, the four-state reset
# check, the mutant proofs at K = 16 with their bad case, and the comparison of both case folders with the
# model's, in a make of its own
.PHONY: ci-k16
ci-k16:
	@$(MAKE) --no-print-directory VARIANT=k16 ci-function-query_tile ci-function-alfalfa_knn ci-tile ci-top check-reset \
	    formal-k16 formal-k16-case cases-check

# CI: the sign-off checks that need only the sources, on both levels, each in its own folder
CI_SIGNOFF_JOBS ?= 12
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_FUNCTION_CHECKS_1200 := lock,design,bench,coverage

.PHONY: ci-function ci-function-query_tile ci-function-alfalfa_knn ci-function-query_tile_1200 \
    ci-function-alfalfa_knn_1200 ci-checks
ci-function: ci-function-query_tile ci-function-alfalfa_knn ci-function-query_tile_1200 ci-function-alfalfa_knn_1200
# The function checks run at low priority. The proofs beside them are cut off after FORMAL_TIMEOUT_S of wall
# time, and at equal priority the mutant simulations of both levels took enough of the cores to time one out.
ci-function-query_tile ci-function-alfalfa_knn:
	nice -n 10 signoff run signoff/$(@:ci-function-%=%)$(VARIANT_SUFFIX).toml --only $(CI_FUNCTION_CHECKS) -j $(CI_SIGNOFF_JOBS) \
	    --out $(BUILD)/ci/$(@:ci-function-%=%)$(VARIANT_SUFFIX)-function
# The 1,200 MHz grade's configurations run the same RTL and bench, with the reset and crossing tests at 833 ps.
# Their mutants are left to the whole sign-off, since they are those of the 1,066 MHz runs but for the period
# of those tests, and the top's mutants alone are the longest part of CI.
ci-function-query_tile_1200 ci-function-alfalfa_knn_1200:
	nice -n 10 signoff run signoff/$(@:ci-function-%=%).toml --only $(CI_FUNCTION_CHECKS_1200) -j $(CI_SIGNOFF_JOBS) \
	    --out $(BUILD)/ci/$(@:ci-function-%=%)-function

# CI: the own checks that need no layout
ci-checks: check-reset check-reset-case check-power-case formal

# query tile
QT ?= $(BUILD)/query_tile$(VARIANT_SUFFIX)
QT_NAME := query_tile$(VARIANT_SUFFIX)
QT_TARGETS := flow/check/$(QT_NAME).targets
QT_FLOW := flow/query_tile
QT_LIB_TCL := flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/lib/report.tcl flow/lib/clock_trim.tcl \
    flow/lib/scan_hold.tcl
QT_SETUP := $(QT_FLOW)/setup.tcl $(QT_LIB_TCL) $(QT_VARIANT_SETTINGS)
QUERY_TILE_RTL ?= rtl/knn_pkg.sv rtl/knn_clock_gate.sv rtl/knn_distance.sv rtl/knn_sorter.sv \
    rtl/knn_drain_window.sv rtl/knn_lane.sv rtl/query_tile.sv
QUERY_TILE_FUNC_SDC := constraints/query_tile.func.sdc
QUERY_TILE_SHIFT_SDC := constraints/query_tile.shift.sdc
QUERY_TILE_1200_FUNC_SDC := constraints/query_tile_1200.func.sdc
# One layout serves both speed grades. It is closed under the 1,200 MHz grade's constraints, whose every
# budget leaves the tile less time than the 1,066 MHz grade's.
QUERY_TILE_FLOW_SDC ?= $(QUERY_TILE_1200_FUNC_SDC)
QUERY_TILE_SYNTH_SDC ?= $(QUERY_TILE_FLOW_SDC)
QT_STAMP_TEXT = $(PNR_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(KIT) $(FLOW_TILE_CELL_AREA)

# views of the placed and routed tile, for the top level
QUERY_TILE_VIEWS := $(QT)/views
QUERY_TILE_LEF := $(QUERY_TILE_VIEWS)/query_tile.lef
QUERY_TILE_GDS := $(QUERY_TILE_VIEWS)/query_tile.gds
QUERY_TILE_NETLIST := $(QUERY_TILE_VIEWS)/query_tile.v
QUERY_TILE_DEF := $(QUERY_TILE_VIEWS)/query_tile.def
QUERY_TILE_SPEF := $(QUERY_TILE_VIEWS)/query_tile.spef
QUERY_TILE_SDC := $(QUERY_TILE_VIEWS)/query_tile.sdc
QUERY_TILE_LIB_SLOW := $(QUERY_TILE_VIEWS)/query_tile_ss.lib
QUERY_TILE_LIB_TYPICAL := $(QUERY_TILE_VIEWS)/query_tile_tt.lib
QUERY_TILE_LIB_FAST := $(QUERY_TILE_VIEWS)/query_tile_ff.lib
# The chains are stitched by location after global placement. The derivative orders them again by clock leaf
# after the tree, and that order holds from the tree on.
QT_PLACED_CHAINS := $(QT)/scan_chains.txt
QUERY_TILE_SCAN_CHAINS := $(if $(VARIANT),$(QT)/scan_chains_cts.txt,$(QT_PLACED_CHAINS))
QUERY_TILE_VIEW_FILES := $(QUERY_TILE_LEF) $(QUERY_TILE_GDS) $(QUERY_TILE_NETLIST) $(QUERY_TILE_DEF) \
    $(QUERY_TILE_SPEF) $(QUERY_TILE_SDC) $(QUERY_TILE_LIB_SLOW) $(QUERY_TILE_LIB_TYPICAL) $(QUERY_TILE_LIB_FAST)

$(QT)/%: export FLOW_PLATFORM := $(KIT)
$(QT)/%: export FLOW_BUILD := $(QT)
$(QT)/%: export FLOW_THREADS := $(THREADS)
$(QT)/%: export FLOW_LIBS_SLOW := $(SLOW_LIBS)
$(QT)/%: export FLOW_LIBS_TYPICAL := $(TYPICAL_LIBS)
$(QT)/%: export FLOW_LIBS_FAST := $(FAST_LIBS)
$(QT)/%: export FLOW_SDC := $(QUERY_TILE_FLOW_SDC)
$(QT)/%: export FLOW_SHIFT_SDC := $(QUERY_TILE_SHIFT_SDC)
$(QT)/%: export FLOW_TILE_CELL_AREA := $(FLOW_TILE_CELL_AREA)
$(QT)/%: export FLOW_SETTINGS := $(QT_VARIANT_SETTINGS)

.PHONY: query_tile query_tile-synth query_tile-floorplan query_tile-scan query_tile-global_place \
    query_tile-place query_tile-cts query_tile-route query_tile-final query_tile-check query_tile-equiv \
    query_tile-early query_tile-eco query_tile-picture ci-tile signoff-query_tile signoff-query_tile_1200 check-cases
query_tile: $(QUERY_TILE_VIEW_FILES)
query_tile-synth: $(QT)/synth/query_tile.v
query_tile-floorplan: $(QT)/1_floorplan.odb
query_tile-scan: $(QT)/2_scan.odb
query_tile-global_place: $(QT)/3_global_place.odb
query_tile-place: $(QT)/4_place.odb
query_tile-cts: $(QT)/5_cts.odb
query_tile-route: $(QT)/6_route.odb
query_tile-final: $(QT)/7_final.odb
query_tile-eco: $(QT)/8_eco.odb
query_tile-check: $(QT)/check/passed
query_tile-equiv: $(QT)/equiv/passed
query_tile-early: $(QT)/early/passed
query_tile-picture: $(QT)/pictures/placed.png $(QT)/pictures/routed.png

# CI: the tile through placement, held to its floorplan and scan targets, proved equal to the RTL, and
# its constraints judged early by sign-off
ci-tile: query_tile-check query_tile-equiv query_tile-early $(if $(VARIANT),,$(QT)/early_1200/passed) check-cases

# synthesis
$(QT)/synth.stamp: $(QUERY_TILE_RTL) $(QUERY_TILE_SYNTH_SDC) $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(SLOW_LIBS) $(QUERY_TILE_RTL) $(RTL_DEFINES))
$(QT)/synth/query_tile.v: $(QT)/synth.stamp
	rm -rf $(@D)
	$(SYNTH_RUN) query_tile $(@D) $(QUERY_TILE_SYNTH_SDC) $(SDC_PROCS_DIR) $(SLOW_LIBS) -- $(QUERY_TILE_RTL) \
	    $(call logged,$(QT)/synth.log)
	grep -h -E '^(cells|registers|area|worst|total|logic)' $(@D)/results.rpt

# floorplan, pins, taps and supply grid
$(QT)/1_floorplan.stamp: $(QT)/synth/query_tile.v $(QT_FLOW)/floorplan.tcl $(QT_FLOW)/pdn.tcl $(QT_SETUP) \
    $(QUERY_TILE_FLOW_SDC) FORCE
	$(call content_stamp,$(QT_STAMP_TEXT))
$(QT)/1_floorplan.odb: $(QT)/1_floorplan.stamp
	FLOW_NETLIST=$(QT)/synth/query_tile.v FLOW_OUT=$@ $(PNR_RUN) $(QT_FLOW)/floorplan.tcl \
	    $(call logged,$(QT)/1_floorplan.log)

# scan swap
$(QT)/2_scan.stamp: $(QT)/1_floorplan.odb $(QT_FLOW)/scan.tcl $(QT_SETUP) $(QUERY_TILE_FLOW_SDC) FORCE
	$(call content_stamp,$(QT_STAMP_TEXT))
$(QT)/2_scan.odb: $(QT)/2_scan.stamp
	FLOW_IN=$(QT)/1_floorplan.odb FLOW_OUT=$@ $(PNR_RUN) $(QT_FLOW)/scan.tcl $(call logged,$(QT)/2_scan.log)

# global placement and scan stitching
$(QT)/3_global_place.stamp: $(QT)/2_scan.odb $(QT_FLOW)/global_place.tcl $(QT_SETUP) $(QUERY_TILE_FLOW_SDC) FORCE
	$(call content_stamp,$(QT_STAMP_TEXT))
$(QT)/3_global_place.odb $(QT_PLACED_CHAINS) &: $(QT)/3_global_place.stamp
	FLOW_IN=$(QT)/2_scan.odb FLOW_OUT=$(QT)/3_global_place.odb $(PNR_RUN) $(QT_FLOW)/global_place.tcl \
	    $(call logged,$(QT)/3_global_place.log)

# placement repair and legalization
$(QT)/4_place.stamp: $(QT)/3_global_place.odb $(QT_FLOW)/place.tcl $(QT_SETUP) $(QUERY_TILE_FLOW_SDC) FORCE
	$(call content_stamp,$(QT_STAMP_TEXT))
$(QT)/4_place.odb $(QT)/4_place.def $(QT)/4_place.v &: $(QT)/4_place.stamp
	FLOW_IN=$(QT)/3_global_place.odb FLOW_OUT=$(QT)/4_place.odb FLOW_DEF=$(QT)/4_place.def \
	    FLOW_VERILOG=$(QT)/4_place.v $(PNR_RUN) $(QT_FLOW)/place.tcl $(call logged,$(QT)/4_place.log)
	head -n 1 $(QT)/reports/place.rpt

# clock tree and its timing repair
$(QT)/5_cts.stamp: $(QT)/4_place.odb $(QT_FLOW)/cts.tcl $(QT_SETUP) $(QUERY_TILE_FLOW_SDC) \
    $(QUERY_TILE_SHIFT_SDC) FORCE
	$(call content_stamp,$(QT_STAMP_TEXT))
$(QT)/5_cts.odb $(if $(VARIANT),$(QUERY_TILE_SCAN_CHAINS)) &: $(QT)/5_cts.stamp
	FLOW_IN=$(QT)/4_place.odb FLOW_OUT=$@ $(PNR_RUN) $(QT_FLOW)/cts.tcl $(call logged,$(QT)/5_cts.log)
	head -n 1 $(QT)/reports/cts.rpt

# routing
$(QT)/6_route.stamp: $(QT)/5_cts.odb $(QT_FLOW)/route.tcl $(QT_SETUP) $(QUERY_TILE_FLOW_SDC) FORCE
	$(call content_stamp,$(QT_STAMP_TEXT))
$(QT)/6_route.odb: $(QT)/6_route.stamp
	FLOW_IN=$(QT)/5_cts.odb FLOW_OUT=$@ $(PNR_RUN) $(QT_FLOW)/route.tcl $(call logged,$(QT)/6_route.log)
	head -n 1 $(QT)/reports/route.rpt

# fill, final database and the tile's views
$(QT)/7_final.stamp: $(QT)/6_route.odb $(QT_FLOW)/views.tcl $(QT_FLOW)/timing_view.tcl $(QT_SETUP) \
    $(QUERY_TILE_FLOW_SDC) FORCE
	$(call content_stamp,$(QT_STAMP_TEXT) $(TYPICAL_LIBS))
$(QT)/7_final.odb $(QUERY_TILE_VIEW_FILES) &: $(QT)/7_final.stamp
	mkdir -p $(QUERY_TILE_VIEWS)
	FLOW_IN=$(QT)/6_route.odb FLOW_OUT=$(QT)/7_final.odb FLOW_VIEWS=$(QUERY_TILE_VIEWS) \
	    $(PNR_RUN) $(QT_FLOW)/views.tcl $(call logged,$(QT)/7_final.log)
	FLOW_IN=$(QT)/7_final.odb FLOW_VIEWS=$(QUERY_TILE_VIEWS) FLOW_VIEW_CORNER=ss FLOW_VIEW_LIBS="$(SLOW_LIBS)" \
	    $(PNR_RUN) $(QT_FLOW)/timing_view.tcl $(call logged,$(QT)/view_ss.log)
	FLOW_IN=$(QT)/7_final.odb FLOW_VIEWS=$(QUERY_TILE_VIEWS) FLOW_VIEW_CORNER=tt FLOW_VIEW_LIBS="$(TYPICAL_LIBS)" \
	    $(PNR_RUN) $(QT_FLOW)/timing_view.tcl $(call logged,$(QT)/view_tt.log)
	FLOW_IN=$(QT)/7_final.odb FLOW_VIEWS=$(QUERY_TILE_VIEWS) FLOW_VIEW_CORNER=ff FLOW_VIEW_LIBS="$(FAST_LIBS)" \
	    $(PNR_RUN) $(QT_FLOW)/timing_view.tcl $(call logged,$(QT)/view_ff.log)

# pictures of the final tile, drawn by OpenROAD from its DEF: the lanes' cells, and the wires on M4 and M5
QT_PICTURE = FLOW_PLATFORM=$(KIT) PICTURE_DEF=$(QUERY_TILE_DEF) QT_QPA_PLATFORM=offscreen openroad -gui -exit \
    -no_splash $(QT_FLOW)/picture.tcl
$(QT)/pictures/placed.png: $(QUERY_TILE_DEF) $(QT_FLOW)/picture.tcl
	mkdir -p $(@D)
	PICTURE_PNG=$(abspath $@) PICTURE_LAYERS= PICTURE_RESOLUTION=0.18 $(QT_PICTURE) $(call logged,$(@D)/placed.log)
$(QT)/pictures/routed.png: $(QUERY_TILE_DEF) $(QT_FLOW)/picture.tcl
	mkdir -p $(@D)
	PICTURE_PNG=$(abspath $@) PICTURE_LAYERS=M4,M5 PICTURE_RESOLUTION=0.18 $(QT_PICTURE) $(call logged,$(@D)/routed.log)

# ECO round on the final database: make query_tile-eco QUERY_TILE_ECO=eco/NAME.tcl
QUERY_TILE_ECO ?=
$(QT)/eco.stamp: $(QT)/7_final.odb $(QT_FLOW)/eco.tcl $(QT_SETUP) $(QUERY_TILE_ECO) FORCE
	@test -n "$(QUERY_TILE_ECO)" || { echo "query_tile-eco needs QUERY_TILE_ECO"; exit 1; }
	$(call content_stamp,$(QT_STAMP_TEXT))
$(QT)/8_eco.odb: $(QT)/eco.stamp
	FLOW_IN=$(QT)/7_final.odb FLOW_OUT=$@ FLOW_ECO=$(QUERY_TILE_ECO) $(PNR_RUN) $(QT_FLOW)/eco.tcl \
	    $(call logged,$(QT)/8_eco.log)
	head -n 1 $(QT)/reports/eco.rpt

# SLVT trial of the 1,200 MHz grade: the cells of this tile's paths under 105 ps of slack at its own clock
# swapped to SLVT, and the tile timed at 833 ps
QT_TRIAL_SLACK := 105
.PHONY: query_tile-slvt-trial
query_tile-slvt-trial: $(QT)/slvt_trial.log
$(QT)/slvt_trial.log: $(QT)/5_cts.odb flow/query_tile/slvt_trial.tcl $(QT_SETUP) $(QUERY_TILE_1200_FUNC_SDC)
	FLOW_IN=$< FLOW_TRIAL_SLACK=$(QT_TRIAL_SLACK) FLOW_TRIAL_SDC=$(QUERY_TILE_1200_FUNC_SDC) \
	    $(PNR_RUN) flow/query_tile/slvt_trial.tcl $(call logged,$@.log) && mv $@.log $@
	grep -h -E '^(slvt_trial|slvt trial)' $@

# floorplan and scan targets
$(QT)/check.stamp: $(QT)/4_place.odb $(QT_PLACED_CHAINS) flow/check/floorplan.tcl \
    $(QT_TARGETS) $(QT_SETUP) FORCE
	$(call content_stamp,$(QT_STAMP_TEXT))
$(QT)/check/passed: $(QT)/check.stamp
	mkdir -p $(@D)
	CHECK_DESIGN=$(QT)/4_place.odb CHECK_TARGETS=$(QT_TARGETS) \
	    CHECK_SETTINGS=$(QT_FLOW)/setup.tcl CHECK_CHAINS=$(QT_PLACED_CHAINS) \
	    $(PNR_RUN) flow/check/floorplan.tcl $(call logged,$(@D)/check.log)
	grep -E '^(PASS|FAIL)' $(@D)/check.log
	touch $@

# the same targets on the final tile, where the spare flops have joined the clock tree, utilization aside
.PHONY: query_tile-check-final
query_tile-check-final: $(QT)/check_final/passed
$(QT)/check_final.stamp: $(QT)/7_final.odb $(QUERY_TILE_SCAN_CHAINS) flow/check/floorplan.tcl \
    $(QT_TARGETS) $(QT_SETUP) FORCE
	$(call content_stamp,$(QT_STAMP_TEXT))
$(QT)/check_final/passed: $(QT)/check_final.stamp
	mkdir -p $(@D)
	CHECK_DESIGN=$(QT)/7_final.odb CHECK_TARGETS=$(QT_TARGETS) CHECK_PLACEMENT_TARGETS=0 \
	    CHECK_SETTINGS=$(QT_FLOW)/setup.tcl CHECK_CHAINS=$(QUERY_TILE_SCAN_CHAINS) \
	    $(PNR_RUN) flow/check/floorplan.tcl $(call logged,$(@D)/check.log)
	grep -E '^FAIL|floorplan check' $(@D)/check.log
	touch $@

# equivalence of the placed netlist with the RTL, scan held off
$(QT)/equiv.stamp: $(QT)/4_place.v $(QT)/synth/query_tile.v $(QUERY_TILE_RTL) $(EQUIV_SCRIPT) FORCE
	$(call content_stamp,$(EQUIV_VERSION) $(SYNTH_VERSION) $(SLOW_LIBS) $(QUERY_TILE_RTL) $(RTL_DEFINES))
$(QT)/equiv/passed: $(QT)/equiv.stamp
	rm -f $@
	$(EQUIV_RUN) $(QT)/equiv query_tile $(QT)/4_place.v $(QT)/synth/stages "scan_out" "scan_en: 0" \
	    $(SLOW_LIBS) -- $(QUERY_TILE_RTL) $(call logged,$(QT)/equiv.log)
	grep -h 'Verdict' $(QT)/equiv.log
	touch $@

# sign-off's early judgement of the constraints and taps on the placed tile
QUERY_TILE_SIGNOFF_CONFIG ?= signoff/$(QT_NAME).toml
QUERY_TILE_SIGNOFF := $(QUERY_TILE_SIGNOFF_CONFIG) signoff/$(QT_NAME).limits.toml designs/$(QT_NAME).json \
    $(wildcard signoff/$(QT_NAME).function.toml)
$(QT)/early.stamp: $(QT)/4_place.def $(QUERY_TILE_SIGNOFF) $(QUERY_TILE_FUNC_SDC) $(QUERY_TILE_SHIFT_SDC) FORCE
	$(call content_stamp,$(shell signoff --version 2>/dev/null))
$(QT)/early/passed: $(QT)/early.stamp
	rm -f $@
	signoff run $(QUERY_TILE_SIGNOFF_CONFIG) --early $(QT)/4_place.def --out $(QT)/early -j $(THREADS) \
	    $(call logged,$(QT)/early.log)
	tail -n 1 $(QT)/early.log
	touch $(@D)/passed

# the same under the 1,200 MHz grade's configuration
QUERY_TILE_1200_SIGNOFF := signoff/query_tile_1200.toml signoff/query_tile_1200.limits.toml designs/query_tile_1200.json
$(QT)/early_1200.stamp: $(QT)/4_place.def $(QUERY_TILE_1200_SIGNOFF) $(QUERY_TILE_1200_FUNC_SDC) $(QUERY_TILE_SHIFT_SDC) \
    FORCE
	$(call content_stamp,$(shell signoff --version 2>/dev/null))
$(QT)/early_1200/passed: $(QT)/early_1200.stamp
	rm -f $@
	signoff run signoff/query_tile_1200.toml --early $(QT)/4_place.def --out $(QT)/early_1200 -j $(THREADS) \
	    $(call logged,$(QT)/early_1200.log)
	tail -n 1 $(QT)/early_1200.log
	touch $(@D)/passed

# full sign-off of the tile
signoff-query_tile: $(QUERY_TILE_VIEW_FILES) handoff-query_tile-views
	signoff run signoff/$(QT_NAME).toml -D handoff=$(HANDOFF) -j $(THREADS) $(SIGNOFF_FLAGS)

# worst setup slack by path class of the tile after the tree (cts, placement estimates) or routed (route,
# extracted wires), under the layout's constraints or those given in QT_CLASSES_SDC
QT_CLASSES_SDC ?= $(QUERY_TILE_FLOW_SDC)
.PHONY: query_tile-path-classes
query_tile-path-classes: $(QT)/reports/path_classes_cts.log $(QT)/reports/path_classes_route.log
	grep -h '^class' $^
$(QT)/reports/path_classes_cts.log: $(QT)/5_cts.odb flow/query_tile/path_classes.tcl $(QT_CLASSES_SDC) FORCE
	FLOW_IN=$< FLOW_SDC=$(QT_CLASSES_SDC) $(PNR_RUN) flow/query_tile/path_classes.tcl $(call logged,$@)
$(QT)/reports/path_classes_route.log: $(QT)/6_route.odb flow/query_tile/path_classes.tcl $(QT_CLASSES_SDC) FORCE
	FLOW_IN=$< FLOW_SDC=$(QT_CLASSES_SDC) FLOW_ROUTED=1 $(PNR_RUN) flow/query_tile/path_classes.tcl $(call logged,$@)

# the same tile under the 1,200 MHz grade's limits
signoff-query_tile_1200: $(QUERY_TILE_VIEW_FILES) handoff-query_tile-views
	signoff run signoff/query_tile_1200.toml -D handoff=$(HANDOFF) -j $(THREADS) $(SIGNOFF_FLAGS)

# The floorplan check must fail on each of its bad cases, with the failure that the case expects.
FLOOR_CASES := $(sort $(patsubst %/targets,%,$(wildcard tests/cases/floorplan_*/targets)))
check-cases:
	@mkdir -p $(QT)/cases
	@for case in $(FLOOR_CASES); do \
	    log=$(QT)/cases/$$(basename $$case).log; \
	    if FLOW_PLATFORM=$(KIT) CHECK_DESIGN=$$case/design.def CHECK_TARGETS=$$case/targets \
	        $(PNR_RUN) flow/check/floorplan.tcl > $$log 2>&1; then \
	        echo "$$case: the check passed a bad input"; exit 1; fi; \
	    grep -q -F -f $$case/expected $$log || { echo "$$case: not the expected failure"; tail -n 20 $$log; exit 1; }; \
	    echo "$$case: failed as expected"; \
	done

-include flow/alfalfa_knn/alfalfa_knn.mk

# the whole sign-off of both levels under both speed grades' limits, the tile and the released top, and
# of the derivative's levels in a make of its own
SIGNOFF_TOP ?= signoff-alfalfa_knn
SIGNOFF_1200 ?= signoff-query_tile_1200 signoff-alfalfa_knn_1200
ifeq ($(VARIANT),)
signoff: signoff-query_tile $(SIGNOFF_TOP) $(SIGNOFF_1200) signoff-k16
else
signoff: signoff-query_tile $(SIGNOFF_TOP)
endif
.PHONY: signoff-k16 k16
signoff-k16:
	$(MAKE) VARIANT=k16 signoff

# the derivative's layouts and views
k16:
	$(MAKE) VARIANT=k16 query_tile alfalfa_knn alfalfa_knn-views
ifeq ($(VARIANT),)
all: k16
endif

include checks/checks.mk
include formal/formal.mk
include formal/formal_k16.mk
include model/cases.mk

# top-level timing views for cluster integration: both levels at each speed grade and corner, one corner a
# session, written from the final layouts into the hand-off package's work folder by its own rules
.PHONY: alfalfa_knn-views
alfalfa_knn-views: handoff-timing-views
all: alfalfa_knn-views

include flow/handoff/handoff.mk

clean:
	rm -rf $(QT)
