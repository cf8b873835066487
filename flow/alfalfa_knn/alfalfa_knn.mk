# Alfalfa-KNN top level: synthesis, floorplan, spine placement, pictures, checks

AK := $(BUILD)/alfalfa_knn
AK_FLOW := flow/alfalfa_knn
AK_SCRIPTS := $(AK_FLOW)/setup.tcl $(AK_FLOW)/grid.tcl
ALFALFA_KNN_RTL ?= rtl/knn_pkg.sv rtl/knn_sync.sv rtl/knn_reset_pipe.sv rtl/knn_ahb_regs.sv \
    rtl/knn_config_send.sv rtl/knn_config_receive.sv rtl/knn_fabric_status.sv rtl/knn_main_status.sv \
    rtl/knn_regs.sv rtl/knn_intake.sv rtl/knn_pass_ctrl.sv rtl/knn_stall.sv rtl/knn_bcast_head.sv \
    rtl/knn_drain_collect.sv rtl/knn_prefix_sum.sv rtl/knn_list_out.sv rtl/alfalfa_knn.sv
ALFALFA_KNN_FUNC_SDC := constraints/alfalfa_knn.func.sdc
ALFALFA_KNN_SHIFT_SDC := constraints/alfalfa_knn.shift.sdc
ALFALFA_KNN_SIGNOFF := signoff/alfalfa_knn.toml signoff/alfalfa_knn.limits.toml designs/alfalfa_knn.json

# The top reads the tile as a hardened block, by its LEF and its slow and fast Liberty views.
AK_TILE_LEF ?= $(QUERY_TILE_LEF)
AK_TILE_LIB_SLOW ?= $(QUERY_TILE_LIB_SLOW)
AK_TILE_LIB_FAST ?= $(QUERY_TILE_LIB_FAST)
AK_TILE_VIEWS ?= $(QUERY_TILE_VIEWS)
AK_STAMP_TEXT = $(PNR_VERSION) $(KIT) $(AK_TILE_LEF) $(AK_TILE_LIB_SLOW) $(AK_TILE_LIB_FAST)

$(AK)/%: export PLATFORM_DIR := $(KIT)
$(AK)/%: export TOP_RESULTS := $(AK)
$(AK)/%: export TOP_THREADS := $(THREADS)
$(AK)/%: export TOP_FLOW_DIR := $(AK_FLOW)
$(AK)/%: export TOP_NETLIST := $(AK)/synth/alfalfa_knn.v
$(AK)/%: export TOP_SDC := $(ALFALFA_KNN_FUNC_SDC)
$(AK)/%: export TILE_LEF := $(AK_TILE_LEF)
$(AK)/%: export TILE_LIB_SLOW := $(AK_TILE_LIB_SLOW)
$(AK)/%: export TILE_LIB_FAST := $(AK_TILE_LIB_FAST)

.PHONY: alfalfa_knn alfalfa_knn-synth alfalfa_knn-floorplan alfalfa_knn-place alfalfa_knn-pictures \
    alfalfa_knn-check alfalfa_knn-early
alfalfa_knn: alfalfa_knn-place alfalfa_knn-check
alfalfa_knn-synth: $(AK)/synth/alfalfa_knn.v
alfalfa_knn-floorplan: $(AK)/alfalfa_knn_floorplan.odb
alfalfa_knn-place: $(AK)/alfalfa_knn_placed.odb
alfalfa_knn-pictures: $(AK)/pictures/floorplan.png $(AK)/pictures/placed.png $(AK)/pictures/spine.png
alfalfa_knn-check: $(AK)/check/passed
alfalfa_knn-early: $(AK)/early/passed

# synthesis, with the tile as a macro by its slow Liberty view, read last
$(AK)/synth.stamp: $(ALFALFA_KNN_RTL) $(ALFALFA_KNN_FUNC_SDC) $(SYNTH_SCRIPT) $(AK_TILE_LIB_SLOW) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(SLOW_LIBS) $(ALFALFA_KNN_RTL))
$(AK)/synth/alfalfa_knn.v: $(AK)/synth.stamp
	rm -rf $(@D)
	$(SYNTH_RUN) alfalfa_knn $(@D) $(ALFALFA_KNN_FUNC_SDC) $(SDC_HELPER_DIR) $(SLOW_LIBS) $(AK_TILE_LIB_SLOW) \
	    -- $(ALFALFA_KNN_RTL) $(call logged,$(AK)/synth.log)
	grep -h -E '^(cells|registers|area|worst|total)' $(@D)/results.rpt

# slot grid, keep-out, tiles, rows, taps, pins and supply mesh
$(AK)/floorplan.stamp: $(AK)/synth/alfalfa_knn.v $(AK_FLOW)/floorplan.tcl $(AK_FLOW)/power.tcl $(AK_SCRIPTS) \
    $(ALFALFA_KNN_FUNC_SDC) $(AK_TILE_LEF) FORCE
	$(call content_stamp,$(AK_STAMP_TEXT))
$(AK)/alfalfa_knn_floorplan.odb: $(AK)/floorplan.stamp
	$(PNR_RUN) $(AK_FLOW)/floorplan.tcl $(call logged,$(AK)/floorplan.log)
	grep -h '^floorplan:' $(AK)/floorplan.log

# spine placement in its fence, repair, plain gaps
$(AK)/place.stamp: $(AK)/alfalfa_knn_floorplan.odb $(AK_FLOW)/place.tcl $(AK_FLOW)/gaps.tcl $(AK_SCRIPTS) \
    $(ALFALFA_KNN_FUNC_SDC) FORCE
	$(call content_stamp,$(AK_STAMP_TEXT))
$(AK)/alfalfa_knn_placed.odb $(AK)/alfalfa_knn_placed.def &: $(AK)/place.stamp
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
$(AK)/check/passed: $(AK)/alfalfa_knn_placed.odb flow/check/floorplan.tcl flow/check/alfalfa_knn.targets
	mkdir -p $(@D)
	CHECK_DESIGN=$(AK)/alfalfa_knn_placed.odb CHECK_TARGETS=flow/check/alfalfa_knn.targets \
	    $(PNR_RUN) flow/check/floorplan.tcl $(call logged,$(@D)/check.log)
	grep -E '^(PASS|FAIL)' $(@D)/check.log
	cat $(AK)/reports/gaps.rpt
	! grep -q 'wider than' $(AK)/reports/gaps.rpt
	touch $@

# sign-off's early judgement of the constraints and taps on the placed top
$(AK)/early/passed: $(AK)/alfalfa_knn_placed.def $(ALFALFA_KNN_SIGNOFF) $(ALFALFA_KNN_FUNC_SDC) \
    $(ALFALFA_KNN_SHIFT_SDC)
	rm -f $@
	signoff run signoff/alfalfa_knn.toml --early $< -D tile_views=$(AK_TILE_VIEWS) --out $(AK)/early \
	    -j $(THREADS) $(call logged,$(AK)/early.log)
	tail -n 1 $(AK)/early.log
	touch $@
