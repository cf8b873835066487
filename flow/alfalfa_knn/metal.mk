# Metal revision of the released top: make METAL_REV=revN alfalfa_knn_metal signoff-alfalfa_knn_metal
#
# A revision changes only metal and via layers over the base layers of the released layout. Its RTL and
# testbench changes are patches (eco/revN_rtl.patch, eco/revN_tb.patch) that make applies to a copy in
# $(METAL_SRC), its layout change is an edit file (eco/revN.tcl) that the ECO stage runs on the released
# final database, and its sign-off configuration is signoff/alfalfa_knn_metal.toml with the revision's
# own design file. Nothing here runs unless METAL_REV is given.

METAL_REV ?=
ifneq ($(METAL_REV),)

METAL := $(BUILD)/$(METAL_REV)
METAL_SRC := $(METAL)/src
METAL_EDIT ?= eco/$(METAL_REV).tcl
METAL_PATCHES ?= $(wildcard eco/$(METAL_REV)_rtl.patch eco/$(METAL_REV)_tb.patch)
METAL_BASE_DIGESTS ?= eco/$(METAL_REV)_base.sha256
METAL_TARGETS ?= flow/check/alfalfa_knn_$(METAL_REV).targets
METAL_DESIGN ?= designs/alfalfa_knn_$(METAL_REV).json

# patched copy of the sources
.PHONY: metal-sources
metal-sources: $(METAL_SRC)/patched
$(METAL)/sources.stamp: $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/models/*.sv) $(METAL_PATCHES) FORCE
	$(call content_stamp,$(METAL_REV))
$(METAL_SRC)/patched: $(METAL)/sources.stamp
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch; done
	touch $@

# synthesis of the patched RTL, the reference of sign-off's equivalence check
AK_METAL := $(AK)/$(METAL_REV)
METAL_TOP_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(ALFALFA_KNN_RTL))
$(AK_METAL)/synth.stamp: $(METAL_SRC)/patched $(ALFALFA_KNN_FUNC_SDC) $(SYNTH_SCRIPT) $(AK_TILE_LIB_SLOW) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(SLOW_LIBS) $(METAL_TOP_RTL) $(shell cat $(METAL_TOP_RTL) 2>/dev/null | sha256sum))
$(AK_METAL)/synth/alfalfa_knn.v: $(AK_METAL)/synth.stamp
	rm -rf $(@D)
	$(SYNTH_RUN) alfalfa_knn $(@D) $(ALFALFA_KNN_FUNC_SDC) $(SDC_PROCS_DIR) $(SLOW_LIBS) $(AK_TILE_LIB_SLOW) \
	    -- $(METAL_TOP_RTL) $(call logged,$(AK_METAL)/synth.log)
	grep -h -E '^(cells|registers|area|worst|total)' $(@D)/results.rpt

# The base is the released layout rebuilt from the sources of this commit. Its digests must equal those of
# the release, or the change would not be metal-only against the masks that the release made.
METAL_BASE_FILES := $(AK)/final/alfalfa_knn.def $(AK)/final/alfalfa_knn.gds $(AK)/final/alfalfa_knn.v \
    $(AK)/scan_chains.txt $(QUERY_TILE_GDS) $(QUERY_TILE_DEF) $(QUERY_TILE_NETLIST) $(QUERY_TILE_LEF) \
    $(QUERY_TILE_SCAN_CHAINS) $(AK_TILE_TIMING_FILES)
.PHONY: alfalfa_knn_metal-base
alfalfa_knn_metal-base: $(AK_METAL)/base.passed
$(AK_METAL)/base.passed: $(METAL_BASE_FILES) $(METAL_BASE_DIGESTS)
	mkdir -p $(@D)
	cd $(BUILD) && sha256sum --check --strict $(abspath $(METAL_BASE_DIGESTS)) > $(abspath $(AK_METAL))/base.log 2>&1 || \
	    { cat $(abspath $(AK_METAL))/base.log; echo "$(METAL_REV): the rebuilt base differs from the release"; exit 1; }
	cat $(AK_METAL)/base.log
	touch $@

# ECO stage on the base's final database
.PHONY: alfalfa_knn_metal-eco alfalfa_knn_metal alfalfa_knn_metal-check signoff-alfalfa_knn_metal
alfalfa_knn_metal-eco: $(AK_METAL)/alfalfa_knn_eco.odb
$(AK_METAL)/eco.stamp: $(AK_METAL)/base.passed $(AK)/final/alfalfa_knn.odb $(AK_FLOW)/metal.tcl \
    $(AK_FLOW)/metal_edits.tcl $(METAL_EDIT) $(AK_SCRIPTS) flow/lib/report.tcl $(PNR_ECO_ROUTE) $(ALFALFA_KNN_FUNC_SDC) FORCE
	$(call content_stamp,$(AK_STAMP_TEXT))
$(AK_METAL)/alfalfa_knn_eco.odb $(AK_METAL)/scan_chains.txt &: $(AK_METAL)/eco.stamp
	TOP_RESULTS=$(AK_METAL) TOP_BASE_DB=$(AK)/final/alfalfa_knn.odb TOP_BASE_CHAINS=$(AK)/scan_chains.txt \
	    TOP_ECO=$(METAL_EDIT) TOP_ECO_ROUTE=$(PNR_ECO_ROUTE) TOP_METAL=$(METAL_REV) $(PNR_RUN) $(AK_FLOW)/metal.tcl \
	    $(call logged,$(AK_METAL)/eco.log)
	cat $(AK_METAL)/reports/metal_change.rpt
	head -n 1 $(AK_METAL)/reports/metal_before.rpt $(AK_METAL)/reports/metal.rpt \
	    $(AK_METAL)/reports/metal_before_fast.rpt $(AK_METAL)/reports/metal_fast.rpt

# final database, DEF, netlist and the merged GDS, by the base's own final stage; the fill is already
# in place, so the filler step finds no gap
AK_METAL_FINAL := $(AK_METAL)/final
alfalfa_knn_metal: $(AK_METAL_FINAL)/alfalfa_knn.def
$(addprefix $(AK_METAL_FINAL)/alfalfa_knn.,def gds odb v spef sdc lef) &: $(AK_METAL)/alfalfa_knn_eco.odb \
    $(AK_FLOW)/final.tcl $(AK_TILE_GDS)
	TOP_RESULTS=$(AK_METAL) TOP_FINAL_IN=$(AK_METAL)/alfalfa_knn_eco.odb $(PNR_RUN) $(AK_FLOW)/final.tcl \
	    $(call logged,$(AK_METAL)/final.log)
	$(call ak_clocks,$(AK_METAL_FINAL)/alfalfa_knn.odb,$(METAL_REV),extract)
	head -n 1 $(AK_METAL)/reports/final.rpt $(AK_METAL)/reports/final_fast.rpt

# timing views of the changed top, one corner a session
ALFALFA_KNN_METAL_VIEW_FILES := $(foreach corner,ss tt ff,$(AK_METAL_FINAL)/alfalfa_knn_$(corner).lib)
$(AK_METAL_FINAL)/alfalfa_knn_%.lib: $(AK_METAL_FINAL)/alfalfa_knn.def flow/alfalfa_knn/timing_view.tcl \
    $(ALFALFA_KNN_FUNC_SDC) $(AK_TILE_FINAL_VIEWS)/query_tile_%.lib
	PLATFORM_DIR=$(KIT) TILE_LEF=$(AK_TILE_LEF) VIEW_CORNER=$* VIEW_TILE_LIB=$(AK_TILE_FINAL_VIEWS)/query_tile_$*.lib \
	    VIEW_DEF=$< VIEW_SDC=$(ALFALFA_KNN_FUNC_SDC) VIEW_OUT=$(@D) \
	    $(PNR_RUN) flow/alfalfa_knn/timing_view.tcl $(call logged,$(@D)/view_$*.log)

# The released top is the revision: the hand-off package and the project's checks read it.
AK_RELEASED := $(AK_METAL_FINAL)
AK_RELEASED_CHAINS := $(AK_METAL)/scan_chains.txt
AK_RELEASED_CHANGE := $(AK_METAL)/reports/metal_change.rpt
AK_RELEASED_BASE := $(AK)/final/alfalfa_knn.def
AK_RELEASED_USE := metal revision $(METAL_REV)
$(AK_RELEASED_CHANGE): $(AK_METAL)/alfalfa_knn_eco.odb
CHECKS_TOP_OUT := $(BUILD)/signoff/alfalfa_knn_metal
CHECKS_TOP_LAYOUT := $(AK_METAL_FINAL)/alfalfa_knn.odb
CHECKS_TOP_SCAN_CHAINS := $(AK_METAL)/scan_chains.txt
CHECKS_TOP_TARGETS := $(METAL_TARGETS)
CHECKS_RESET_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(QUERY_TILE_RTL) $(filter-out $(QUERY_TILE_RTL),$(ALFALFA_KNN_RTL))) \
    $(wildcard tb/models/*.sv)
METAL_CHECKS := check-drc-windows
check-reset: metal-sources
all: alfalfa_knn_metal $(ALFALFA_KNN_METAL_VIEW_FILES)
SIGNOFF_TOP := signoff-alfalfa_knn_metal

# whole sign-off of the changed top, once the tile's own run has passed
METAL_SIGNOFF_VARS = -D metal=$(METAL_REV) -D design=$(METAL_DESIGN) -D tile_views=$(AK_TILE_VIEWS) \
    -D tile_timing=$(AK_TILE_TIMING) -D top=$(AK) -D handoff=$(HANDOFF)
signoff-alfalfa_knn_metal: $(AK_METAL_FINAL)/alfalfa_knn.def $(AK_METAL_FINAL)/alfalfa_knn.gds $(AK_METAL)/synth/alfalfa_knn.v \
    $(METAL_SRC)/patched handoff-alfalfa_knn-views
	signoff run signoff/alfalfa_knn_metal.toml $(METAL_SIGNOFF_VARS) -j $(AK_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
signoff-alfalfa_knn_metal: | signoff-query_tile
endif

# floorplan and scan targets on the changed top, with the used spares held to their new connections
alfalfa_knn_metal-check: $(AK_METAL)/check/passed
$(AK_METAL)/check/passed: $(AK_METAL_FINAL)/alfalfa_knn.odb $(AK_METAL)/scan_chains.txt flow/check/floorplan.tcl \
    $(METAL_TARGETS)
	mkdir -p $(@D)
	CHECK_DESIGN=$(AK_METAL_FINAL)/alfalfa_knn.odb CHECK_TARGETS=$(METAL_TARGETS) CHECK_CHAINS=$(AK_METAL)/scan_chains.txt \
	    $(PNR_RUN) flow/check/floorplan.tcl $(call logged,$(@D)/check.log)
	grep -E '^(PASS|FAIL)' $(@D)/check.log | grep -E '^FAIL|spares/used|scan/(spares|coverage)'
	touch $@

# pictures of the changed top: the whole die, and the nets that the revision routed again, picked out
# (METAL_PICTURE_AREA: x0,y0,x1,y1 in um around the change)
METAL_PICTURE_AREA ?= $(AK_DIE)
.PHONY: alfalfa_knn_metal-pictures
alfalfa_knn_metal-pictures: $(AK)/pictures/$(METAL_REV)_layout.png $(AK)/pictures/$(METAL_REV)_change.png
$(AK)/pictures/$(METAL_REV)_layout.png: $(AK_METAL_FINAL)/alfalfa_knn.def $(AK_FLOW)/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_LAYERS=M3,M4,M5,M6,M7 PICTURE_AREA=$(AK_DIE) \
	    PICTURE_RESOLUTION=0.6 $(AK_PICTURE) $(call logged,$(@D)/$(METAL_REV)_layout.log)
$(AK)/pictures/$(METAL_REV)_change.png: $(AK_METAL_FINAL)/alfalfa_knn.def $(AK_METAL)/reports/metal_change.rpt $(AK_FLOW)/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_LAYERS= PICTURE_AREA=$(METAL_PICTURE_AREA) PICTURE_RESOLUTION=0.15 \
	    PICTURE_NETS=$$(sed -n 's/^nets [0-9]*: //p' $(AK_METAL)/reports/metal_change.rpt | tr ' ' ',') \
	    $(AK_PICTURE) $(call logged,$(@D)/$(METAL_REV)_change.log)

endif
