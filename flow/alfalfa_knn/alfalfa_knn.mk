# Alfalfa-KNN top level: synthesis to the merged GDS, pictures, checks, sign-off and CI

AK ?= $(BUILD)/alfalfa_knn$(VARIANT_SUFFIX)
AK_NAME := alfalfa_knn$(VARIANT_SUFFIX)
AK_FLOW := flow/alfalfa_knn
AK_VARIANT_SETTINGS := $(if $(VARIANT),$(AK_FLOW)/$(VARIANT).tcl)
AK_SCRIPTS := $(AK_FLOW)/setup.tcl $(AK_FLOW)/grid.tcl $(AK_VARIANT_SETTINGS)
ALFALFA_KNN_RTL ?= rtl/knn_pkg.sv rtl/knn_sync.sv rtl/knn_reset_pipe.sv rtl/knn_ahb_regs.sv \
    rtl/knn_config_send.sv rtl/knn_config_receive.sv rtl/knn_fabric_status.sv rtl/knn_main_status.sv \
    rtl/knn_regs.sv rtl/knn_intake.sv rtl/knn_pass_ctrl.sv rtl/knn_stall.sv rtl/knn_bcast_head.sv \
    rtl/knn_drain_collect.sv rtl/knn_prefix_sum.sv rtl/knn_list_out.sv rtl/alfalfa_knn.sv
ALFALFA_KNN_FUNC_SDC := constraints/alfalfa_knn.func.sdc
ALFALFA_KNN_1200_FUNC_SDC := constraints/alfalfa_knn_1200.func.sdc
# The layout is closed under the 1,200 MHz grade's constraints, which serve the 1,066 MHz grade too.
ALFALFA_KNN_FLOW_SDC ?= $(ALFALFA_KNN_1200_FUNC_SDC)
ALFALFA_KNN_SHIFT_SDC := constraints/alfalfa_knn.shift.sdc
ALFALFA_KNN_SIGNOFF := signoff/$(AK_NAME).toml signoff/alfalfa_knn.common.toml signoff/$(AK_NAME).limits.toml \
    signoff/alfalfa_knn.grade_1066.toml signoff/$(AK_NAME).bumps.toml $(wildcard signoff/$(AK_NAME).function.toml) \
    designs/$(AK_NAME).json

# The top reads the tile as a hardened block, by its LEF and GDS and by timing views of its final
# database. The top writes these views itself, with scan_en free, because the top's shift mode times
# the tile's scan outputs, which a view written under the tile's functional case analysis leaves
# without arcs.
AK_TILE_LEF ?= $(QUERY_TILE_LEF)
AK_TILE_FINAL_VIEWS := $(BUILD)/alfalfa_knn$(VARIANT_SUFFIX)/tile_views
AK_TILE_TIMING ?= $(AK_TILE_FINAL_VIEWS)
AK_TILE_LIB_SLOW ?= $(AK_TILE_TIMING)/query_tile_ss.lib
AK_TILE_LIB_FAST ?= $(AK_TILE_TIMING)/query_tile_ff.lib
AK_TILE_VIEWS ?= $(QUERY_TILE_VIEWS)
AK_TILE_GDS ?= $(QUERY_TILE_GDS)
AK_TILE_SCAN_CHAINS ?= $(QUERY_TILE_SCAN_CHAINS)
AK_STAMP_TEXT = $(PNR_VERSION) $(KIT) $(AK_TILE_LEF) $(AK_TILE_LIB_SLOW) $(AK_TILE_LIB_FAST)

# timing views of a tile database, one corner a session: $(call ak_tile_views,DATABASE,FOLDER[,extract])
ak_tile_views = mkdir -p $(2) && for corner in ss tt ff; do \
    TILE_DB=$(1) TILE_SDC=$(QUERY_TILE_FLOW_SDC) TILE_VIEWS_OUT=$(2) TILE_VIEW_CORNER=$$corner \
    PLATFORM_DIR=$(KIT) TOP_THREADS=$(THREADS) $(if $(3),TILE_EXTRACT=1) \
    $(PNR_RUN) $(AK_FLOW)/tile_views.tcl $(call logged,$(2)/$$corner.log); done
AK_TILE_TIMING_FILES := $(foreach corner,ss tt ff,$(AK_TILE_FINAL_VIEWS)/query_tile_$(corner).lib)
$(AK_TILE_TIMING_FILES) &: $(QT)/7_final.odb $(AK_FLOW)/tile_views.tcl $(QUERY_TILE_FLOW_SDC)
	$(call ak_tile_views,$(QT)/7_final.odb,$(AK_TILE_FINAL_VIEWS),extract)

$(AK)/%: export PLATFORM_DIR := $(KIT)
$(AK)/%: export TOP_RESULTS := $(AK)
$(AK)/%: export TOP_THREADS := $(THREADS)
$(AK)/%: export TOP_FLOW_DIR := $(AK_FLOW)
$(AK)/%: export TOP_NETLIST := $(AK)/synth/alfalfa_knn.v
$(AK)/%: export TOP_SDC := $(ALFALFA_KNN_FLOW_SDC)
$(AK)/%: export TILE_LEF := $(AK_TILE_LEF)
$(AK)/%: export TILE_LIB_SLOW := $(AK_TILE_LIB_SLOW)
$(AK)/%: export TILE_LIB_FAST := $(AK_TILE_LIB_FAST)
$(AK)/%: export TILE_GDS := $(AK_TILE_GDS)
$(AK)/%: export TILE_SCAN_CHAINS := $(AK_TILE_SCAN_CHAINS)
$(AK)/%: export TOP_PIN_PLAN = $(AK_PIN_PLAN)
$(AK)/%: export TOP_SETTINGS := $(AK_VARIANT_SETTINGS)

.PHONY: alfalfa_knn alfalfa_knn-synth alfalfa_knn-floorplan alfalfa_knn-place alfalfa_knn-pictures \
    alfalfa_knn-check alfalfa_knn-early
alfalfa_knn: alfalfa_knn-final alfalfa_knn-check
alfalfa_knn-synth: $(AK)/synth/alfalfa_knn.v
alfalfa_knn-floorplan: $(AK)/alfalfa_knn_floorplan.odb
alfalfa_knn-place: $(AK)/alfalfa_knn_placed.odb
alfalfa_knn-pictures: $(AK)/pictures/floorplan.png $(AK)/pictures/placed.png $(AK)/pictures/spine.png
alfalfa_knn-check: $(AK)/check/passed
alfalfa_knn-early: $(AK)/early/passed

# synthesis, with the tile as a macro by its slow Liberty view, read last
$(AK)/synth.stamp: $(ALFALFA_KNN_RTL) $(ALFALFA_KNN_FLOW_SDC) $(SYNTH_SCRIPT) $(AK_TILE_LIB_SLOW) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(SLOW_LIBS) $(ALFALFA_KNN_RTL) $(RTL_DEFINES))
$(AK)/synth/alfalfa_knn.v: $(AK)/synth.stamp
	rm -rf $(@D)
	$(SYNTH_RUN) alfalfa_knn $(@D) $(ALFALFA_KNN_FLOW_SDC) $(SDC_PROCS_DIR) $(SLOW_LIBS) $(AK_TILE_LIB_SLOW) \
	    -- $(ALFALFA_KNN_RTL) $(call logged,$(AK)/synth.log)
	grep -h -E '^(cells|registers|area|worst|total)' $(@D)/results.rpt

# pin plan
# The released top's pins stand where its abstract in views/ has them. The derivative keeps their edges and
# order, each at the same offset from the feature of the slot grid that it belongs to, so its plan is
# mapped from the released one on its own tile's outline.
ifeq ($(VARIANT),)
AK_PIN_PLAN := $(AK_FLOW)/pin_plan.tsv
else
AK_PIN_PLAN := $(AK)/pin_plan.tsv
$(AK_PIN_PLAN): $(AK_FLOW)/pin_plan.tsv $(AK_FLOW)/pin_plan_variant.py $(AK_TILE_LEF)
	@mkdir -p $(@D)
	python3 $(AK_FLOW)/pin_plan_variant.py --plan $(AK_FLOW)/pin_plan.tsv --from-tile 49.41 88.83 \
	    --tile-lef $(AK_TILE_LEF) --out $@
endif

# The mapping must fail on a tile so narrow that the south pins beside the keep-out collide, with every
# line of the case's expected file in its messages.
PIN_PLAN_CASE := tests/cases/pin_plan_narrow
.PHONY: check-pin-plan-case
check-pin-plan-case:
	@mkdir -p $(BUILD)/pin_plan_case
	@if python3 $(AK_FLOW)/pin_plan_variant.py --plan $(AK_FLOW)/pin_plan.tsv --from-tile 49.41 88.83 \
	    --tile-lef $(PIN_PLAN_CASE)/query_tile.lef --out $(BUILD)/pin_plan_case/plan.tsv \
	    > $(BUILD)/pin_plan_case/plan.log 2>&1; then \
	    echo "FAIL pin plan case: the mapping passed a tile too narrow for the south pins"; exit 1; \
	elif grep -v -x -F -f $(BUILD)/pin_plan_case/plan.log $(PIN_PLAN_CASE)/expected > /dev/null; then \
	    echo "FAIL pin plan case: not the expected failure, see $(BUILD)/pin_plan_case/plan.log"; exit 1; \
	else echo "PASS pin plan case: failed as expected, $$(wc -l < $(PIN_PLAN_CASE)/expected) expected lines found"; fi
ci-checks: check-pin-plan-case

# slot grid, keep-out, tiles, rows, taps, pins and supply mesh
$(AK)/floorplan.stamp: $(AK)/synth/alfalfa_knn.v $(AK_FLOW)/floorplan.tcl $(AK_FLOW)/power.tcl $(AK_SCRIPTS) \
    $(AK_PIN_PLAN) $(ALFALFA_KNN_FLOW_SDC) $(AK_TILE_LEF) FORCE
	$(call content_stamp,$(AK_STAMP_TEXT))
$(AK)/alfalfa_knn_floorplan.odb: $(AK)/floorplan.stamp
	$(PNR_RUN) $(AK_FLOW)/floorplan.tcl $(call logged,$(AK)/floorplan.log)
	grep -h '^floorplan:' $(AK)/floorplan.log

# spine placement in its fence, repair, plain gaps
$(AK)/place.stamp: $(AK)/alfalfa_knn_floorplan.odb $(AK_FLOW)/place.tcl $(AK_FLOW)/gaps.tcl $(AK_SCRIPTS) \
    flow/lib/scan.tcl flow/lib/scan_top.tcl flow/lib/spares.tcl $(AK_TILE_SCAN_CHAINS) $(ALFALFA_KNN_FLOW_SDC) FORCE
	$(call content_stamp,$(AK_STAMP_TEXT))
$(AK)/alfalfa_knn_placed.odb $(AK)/alfalfa_knn_placed.def $(AK)/scan_chains.txt &: $(AK)/place.stamp
	$(PNR_RUN) $(AK_FLOW)/place.tcl $(call logged,$(AK)/place.log)
	grep -h -E '^(spine|plain gaps)' $(AK)/place.log
	cat $(AK)/reports/place.rpt

# pictures, drawn by OpenROAD from the DEF
AK_PICTURE = PLATFORM_DIR=$(KIT) TILE_LEF=$(AK_TILE_LEF) QT_QPA_PLATFORM=offscreen openroad -gui -exit \
    -no_splash $(AK_FLOW)/picture.tcl
AK_DIE = $$(awk '/^DIEAREA/ { print $$3 / 1000 "," $$4 / 1000 "," $$7 / 1000 "," $$8 / 1000 }' $<)
$(AK)/pictures/floorplan.png: $(AK)/alfalfa_knn_placed.def $(AK_FLOW)/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(AK)/alfalfa_knn_floorplan.def PICTURE_PNG=$(abspath $@) PICTURE_LAYERS=M8,M9 \
	    PICTURE_AREA=$(AK_DIE) $(AK_PICTURE) $(call logged,$(@D)/floorplan.log)
$(AK)/pictures/placed.png: $(AK)/alfalfa_knn_placed.def $(AK_FLOW)/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_AREA=$(AK_DIE) $(AK_PICTURE) $(call logged,$(@D)/placed.log)
$(AK)/pictures/spine.png: $(AK)/alfalfa_knn_placed.def $(AK_FLOW)/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_AREA=120,0,230,250 PICTURE_RESOLUTION=0.15 \
	    $(AK_PICTURE) $(call logged,$(@D)/spine.log)

# floorplan targets, and the widest plain gap around the spine
$(AK)/check/passed: $(AK)/alfalfa_knn_placed.odb $(AK)/scan_chains.txt flow/check/floorplan.tcl \
    flow/check/$(AK_NAME).targets
	mkdir -p $(@D)
	CHECK_DESIGN=$(AK)/alfalfa_knn_placed.odb CHECK_TARGETS=flow/check/$(AK_NAME).targets \
	    CHECK_CHAINS=$(AK)/scan_chains.txt \
	    $(PNR_RUN) flow/check/floorplan.tcl $(call logged,$(@D)/check.log)
	grep -E '^(PASS|FAIL)' $(@D)/check.log
	cat $(AK)/reports/gaps.rpt
	! grep -q 'wider than' $(AK)/reports/gaps.rpt
	touch $@

# sign-off's early judgement of the constraints and taps on the placed top
$(AK)/early/passed: $(AK)/alfalfa_knn_placed.def $(ALFALFA_KNN_SIGNOFF) $(ALFALFA_KNN_FUNC_SDC) \
    $(ALFALFA_KNN_SHIFT_SDC)
	rm -f $@
	signoff run signoff/$(AK_NAME).toml --early $< -D tile_views=$(AK_TILE_VIEWS) -D tile_timing=$(AK_TILE_TIMING) -D top=$(AK) --out $(AK)/early \
	    -j $(THREADS) $(call logged,$(AK)/early.log)
	tail -n 1 $(AK)/early.log
	touch $@

# the same under the 1,200 MHz grade's configuration
ALFALFA_KNN_1200_SIGNOFF := signoff/alfalfa_knn_1200.toml signoff/alfalfa_knn.common.toml \
    signoff/alfalfa_knn_1200.limits.toml designs/alfalfa_knn_1200.json
.PHONY: alfalfa_knn-early-1200
alfalfa_knn-early-1200: $(AK)/early_1200/passed
$(AK)/early_1200/passed: $(AK)/alfalfa_knn_placed.def $(ALFALFA_KNN_1200_SIGNOFF) $(ALFALFA_KNN_1200_FUNC_SDC) \
    $(ALFALFA_KNN_SHIFT_SDC)
	rm -f $@
	signoff run signoff/alfalfa_knn_1200.toml --early $< -D tile_views=$(AK_TILE_VIEWS) -D tile_timing=$(AK_TILE_TIMING) \
	    -D top=$(AK) --out $(AK)/early_1200 -j $(THREADS) $(call logged,$(AK)/early_1200.log)
	tail -n 1 $(AK)/early_1200.log
	touch $@

# clock arrivals, one corner a session: $(call ak_clocks,DATABASE,STAGE[,extract])
ak_clocks = $(foreach corner,ss ff,CLOCK_DB=$(1) TOP_CORNER=$(corner) CLOCK_REPORT=$(AK)/reports/clocks_$(2)_$(corner).rpt \
    $(if $(3),CLOCK_EXTRACT=1) $(PNR_RUN) $(AK_FLOW)/clocks.tcl $(call logged,$(AK)/clocks_$(2)_$(corner).log) && \
    cat $(AK)/reports/clocks_$(2)_$(corner).rpt &&) true

.PHONY: alfalfa_knn-cts alfalfa_knn-route alfalfa_knn-final alfalfa_knn-eco alfalfa_knn-layout-picture \
    signoff-alfalfa_knn ci-top
alfalfa_knn-cts: $(AK)/alfalfa_knn_cts.odb
alfalfa_knn-route: $(AK)/alfalfa_knn_route.odb
alfalfa_knn-final: $(AK)/final/alfalfa_knn.def

# clock trees and the repair behind them
$(AK)/cts.stamp: $(AK)/alfalfa_knn_placed.odb $(AK_FLOW)/cts.tcl $(AK_FLOW)/clocks.tcl $(AK_SCRIPTS) \
    flow/lib/report.tcl flow/lib/spares.tcl flow/lib/clock_trim.tcl $(ALFALFA_KNN_FLOW_SDC) FORCE
	$(call content_stamp,$(AK_STAMP_TEXT))
$(AK)/alfalfa_knn_cts.odb: $(AK)/cts.stamp
	$(PNR_RUN) $(AK_FLOW)/cts.tcl $(call logged,$(AK)/cts.log)
	$(call ak_clocks,$@,cts)
	head -n 1 $(AK)/reports/cts.rpt $(AK)/reports/cts_fast.rpt

# global and detailed routing
# The hold repair pads the clk inputs by this minimum input delay (ps) against the top's own clock
# reference, and the flat timing check fails where the flat reference lies earlier than the pad covers.
# Release 2.0's first layout read the flat reference 13.3 ps early at FF on sign-off's parasitics, past
# the -12 ps that release 1.4 took, so the pad is -14 ps. The derivative took -6 ps from its first layout's
# reading (1.2 ps early), but its top laid out again with release 2.2's register block read 8.1 ps early, so
# both variants take -14 ps.
AK_CLK_INPUT_HOLD_PAD := -14
$(AK)/alfalfa_knn_route.odb: export TOP_CLK_INPUT_HOLD_PAD := $(AK_CLK_INPUT_HOLD_PAD)
$(AK)/route.stamp: $(AK)/alfalfa_knn_cts.odb $(AK_FLOW)/route.tcl $(AK_SCRIPTS) flow/lib/report.tcl \
    $(ALFALFA_KNN_FLOW_SDC) FORCE
	$(call content_stamp,$(AK_STAMP_TEXT) $(AK_CLK_INPUT_HOLD_PAD))
$(AK)/alfalfa_knn_route.odb: $(AK)/route.stamp
	$(PNR_RUN) $(AK_FLOW)/route.tcl $(call logged,$(AK)/route.log)
	head -n 1 $(AK)/reports/global_route.rpt $(AK)/reports/route.rpt $(AK)/reports/route_fast.rpt

# ECO round on the routed database, by default the neighbor skew on the chains; ALFALFA_KNN_ECO= (empty)
# takes the routed database as it is
ALFALFA_KNN_ECO ?= $(AK_FLOW)/eco_neighbors.tcl
AK_ROUTED := $(if $(ALFALFA_KNN_ECO),$(AK)/alfalfa_knn_eco.odb,$(AK)/alfalfa_knn_route.odb)
alfalfa_knn-eco: $(AK)/alfalfa_knn_eco.odb
$(AK)/eco.stamp: $(AK)/alfalfa_knn_route.odb $(AK_FLOW)/eco.tcl $(AK_SCRIPTS) $(ALFALFA_KNN_ECO) FORCE
	@test -n "$(ALFALFA_KNN_ECO)" || { echo "alfalfa_knn-eco needs ALFALFA_KNN_ECO"; exit 1; }
	$(call content_stamp,$(AK_STAMP_TEXT))
$(AK)/alfalfa_knn_eco.odb: $(AK)/eco.stamp
	TOP_ECO=$(ALFALFA_KNN_ECO) $(PNR_RUN) $(AK_FLOW)/eco.tcl $(call logged,$(AK)/eco.log)
	head -n 1 $(AK)/reports/eco.rpt $(AK)/reports/eco_fast.rpt

# fill, final database, DEF and the merged GDS
$(AK)/final.stamp: $(AK_ROUTED) $(AK_FLOW)/final.tcl $(AK_FLOW)/clocks.tcl $(AK_SCRIPTS) $(AK_TILE_GDS) FORCE
	$(call content_stamp,$(AK_STAMP_TEXT) $(AK_TILE_GDS))
$(addprefix $(AK)/final/alfalfa_knn.,def gds odb v spef sdc lef) &: $(AK)/final.stamp
	TOP_FINAL_IN=$(AK_ROUTED) $(PNR_RUN) $(AK_FLOW)/final.tcl $(call logged,$(AK)/final.log)
	$(call ak_clocks,$(AK)/final/alfalfa_knn.odb,final,extract)
	head -n 1 $(AK)/reports/final.rpt $(AK)/reports/final_fast.rpt

# The flow's extraction against sign-off's on the top's clock nets and tile clock pins, after a sign-off
# run that wrote the top's parasitics (CORRELATION_SIGNOFF, its folder). The neighbor ECO's aim allows for
# the widest neighbor offset that this table gives.
CORRELATION_SIGNOFF ?= $(BUILD)/signoff/alfalfa_knn
.PHONY: alfalfa_knn-clock-correlation
alfalfa_knn-clock-correlation: $(AK)/reports/clock_correlation.rst
$(AK)/reports/clock_correlation.rst: $(AK)/final/alfalfa_knn.def $(CORRELATION_SIGNOFF)/parasitics/SS.spef \
    $(AK_FLOW)/clocks.tcl $(AK_FLOW)/clock_correlation.py
	CLOCK_DB=$(AK)/final/alfalfa_knn.odb TOP_CORNER=ss CLOCK_REPORT=$(AK)/reports/clocks_signoff_ss.rpt \
	    CLOCK_SPEF=$(CORRELATION_SIGNOFF)/parasitics/SS.spef $(PNR_RUN) $(AK_FLOW)/clocks.tcl \
	    $(call logged,$(AK)/clocks_signoff_ss.log)
	python3 $(AK_FLOW)/clock_correlation.py --flow-spef $(AK)/final/alfalfa_knn.spef \
	    --signoff-spef $(CORRELATION_SIGNOFF)/parasitics/SS.spef --flow-clocks $(AK)/reports/clocks_final_ss.rpt \
	    --signoff-clocks $(AK)/reports/clocks_signoff_ss.rpt --out $@

# picture of the whole routed die, small enough for the README
alfalfa_knn-layout-picture: $(AK)/pictures/layout.png
$(AK)/pictures/layout.png: $(AK)/final/alfalfa_knn.def $(AK_FLOW)/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_LAYERS=M3,M4,M5,M6,M7 PICTURE_AREA=$(AK_DIE) \
	    PICTURE_RESOLUTION=0.6 $(AK_PICTURE) $(call logged,$(@D)/layout.log)

# pin plan of the top, read off the abstract in views/ as released: alfalfa_knn-pins rewrites it, and the
# check fails where the plan and that abstract part
.PHONY: alfalfa_knn-pins alfalfa_knn-pins-check
alfalfa_knn-pins:
	python3 $(AK_FLOW)/pin_plan.py --lef views/alfalfa_knn/alfalfa_knn.lef --out $(AK_FLOW)/pin_plan.tsv
alfalfa_knn-pins-check:
	@mkdir -p $(AK)
	@python3 $(AK_FLOW)/pin_plan.py --lef views/alfalfa_knn/alfalfa_knn.lef --out $(AK)/pin_plan_check.tsv
	@cmp -s $(AK_FLOW)/pin_plan.tsv $(AK)/pin_plan_check.tsv || \
	    { echo "pins: $(AK_FLOW)/pin_plan.tsv does not hold the pins of views/alfalfa_knn/alfalfa_knn.lef"; exit 1; }

# bump points in the top's sign-off configuration, from the floorplan's die: alfalfa_knn-bumps rewrites
# them, and the check fails when the committed points are not those of the present floorplan
.PHONY: alfalfa_knn-bumps alfalfa_knn-bumps-check
AK_BUMPS := signoff/$(AK_NAME).bumps.toml
alfalfa_knn-bumps: $(AK)/alfalfa_knn_floorplan.odb
	python3 $(AK_FLOW)/bumps.py --def $(AK)/alfalfa_knn_floorplan.def --config $(AK_BUMPS)
alfalfa_knn-bumps-check: $(AK)/alfalfa_knn_floorplan.odb
	cp $(AK_BUMPS) $(AK)/bumps_check.toml
	python3 $(AK_FLOW)/bumps.py --def $(AK)/alfalfa_knn_floorplan.def --config $(AK)/bumps_check.toml
	cmp -s $(AK_BUMPS) $(AK)/bumps_check.toml || \
	    { echo "bumps: $(AK_BUMPS) does not hold the bumps of this floorplan (make alfalfa_knn-bumps)"; exit 1; }

# whole sign-off of the top, once the tile's own run has passed
AK_SIGNOFF_JOBS ?= 4
signoff-alfalfa_knn: $(AK)/final/alfalfa_knn.def $(AK)/final/alfalfa_knn.gds handoff-alfalfa_knn-views
	signoff run signoff/$(AK_NAME).toml -D tile_views=$(AK_TILE_VIEWS) -D tile_timing=$(AK_TILE_TIMING) \
	    -D top=$(AK) -D handoff=$(HANDOFF) -j $(AK_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the same top under the 1,200 MHz grade's limits
.PHONY: signoff-alfalfa_knn_1200
signoff-alfalfa_knn_1200: $(AK)/final/alfalfa_knn.def $(AK)/final/alfalfa_knn.gds handoff-alfalfa_knn-views
	signoff run signoff/alfalfa_knn_1200.toml -D tile_views=$(AK_TILE_VIEWS) -D tile_timing=$(AK_TILE_TIMING) \
	    -D top=$(AK) -D handoff=$(HANDOFF) -j $(AK_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Within make signoff each grade's top run waits for its tile's, since it checks that the tile has passed a
# whole run on the GDS that it places and counts the tile's power from it. The grades may run side by side
# (make -j 2 signoff).
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
signoff-alfalfa_knn: | signoff-query_tile
signoff-alfalfa_knn_1200: | signoff-query_tile_1200
endif

# CI: the top through placement on views of the placed tile, held to its floorplan targets and judged
# early by sign-off
AK_CI ?= $(BUILD)/alfalfa_knn$(VARIANT_SUFFIX)/ci
AK_CI_VIEWS := $(AK_CI)/tile_views
AK_CI_VIEW_FILES := $(foreach view,query_tile.lef query_tile_ss.lib query_tile_tt.lib query_tile_ff.lib,$(AK_CI_VIEWS)/$(view))
$(AK_CI_VIEW_FILES) &: $(QT)/4_place.odb $(AK_FLOW)/tile_views.tcl $(QUERY_TILE_FLOW_SDC)
	$(call ak_tile_views,$(QT)/4_place.odb,$(AK_CI_VIEWS))
ci-top: $(AK_CI_VIEW_FILES) $(QT_PLACED_CHAINS)
	$(MAKE) AK=$(AK_CI) AK_TILE_LEF=$(AK_CI_VIEWS)/query_tile.lef AK_TILE_TIMING=$(AK_CI_VIEWS) \
	    AK_TILE_VIEWS=$(AK_CI_VIEWS) AK_TILE_SCAN_CHAINS=$(QT_PLACED_CHAINS) alfalfa_knn-check alfalfa_knn-early \
	    alfalfa_knn-bumps-check $(if $(VARIANT),,alfalfa_knn-early-1200 alfalfa_knn-pins-check)
include flow/alfalfa_knn/metal.mk
