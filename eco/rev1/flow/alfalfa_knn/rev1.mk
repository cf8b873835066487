# Alfalfa-KNN top, metal revision 1 (release 1.3): STATUS.BUS_ERROR and PARAM.REV in metal alone, on
# the spare cells of the release 1.2 layout
#
# The RTL and testbench of release 1.2 stay as they are, so that make rebuilds the 1.2 base. The change
# is a patch in eco/ that make applies to a copy in $(REV1_SRC), and the layout change is an ECO stage on
# the base's final database.

REV1 := $(BUILD)/rev1
REV1_SRC := $(REV1)/src
REV1_PATCHES := eco/rev1_rtl.patch $(wildcard eco/rev1_tb.patch)
REV1_RTL := $(patsubst rtl/%,$(REV1_SRC)/rtl/%,$(filter-out rtl/alfalfa_knn.sv,$(QUERY_TILE_RTL)) \
    $(ALFALFA_KNN_RTL))
REV1_TB := $(REV1_SRC)/tb/alfalfa_knn_tb.sv

# patched copy of the sources
.PHONY: rev1-sources
rev1-sources: $(REV1_SRC)/patched
$(REV1)/sources.stamp: $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/models/*.sv) $(REV1_PATCHES) FORCE
	$(call content_stamp,rev1)
$(REV1_SRC)/patched: $(REV1)/sources.stamp
	rm -rf $(REV1_SRC)
	mkdir -p $(REV1_SRC)
	cp -r rtl tb $(REV1_SRC)/
	for patch in $(REV1_PATCHES); do patch -s -p1 -d $(REV1_SRC) < $$patch; done
	touch $@

# synthesis of the patched RTL, the reference of sign-off's equivalence check
AK_REV1 := $(AK)/rev1
REV1_TOP_RTL := $(patsubst rtl/%,$(REV1_SRC)/rtl/%,$(ALFALFA_KNN_RTL))
$(AK_REV1)/synth.stamp: $(REV1_SRC)/patched $(ALFALFA_KNN_FUNC_SDC) $(SYNTH_SCRIPT) $(AK_TILE_LIB_SLOW) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(SLOW_LIBS) $(REV1_TOP_RTL) $(shell cat $(REV1_TOP_RTL) 2>/dev/null | sha256sum))
$(AK_REV1)/synth/alfalfa_knn.v: $(AK_REV1)/synth.stamp
	rm -rf $(@D)
	$(SYNTH_RUN) alfalfa_knn $(@D) $(ALFALFA_KNN_FUNC_SDC) $(SDC_PROCS_DIR) $(SLOW_LIBS) $(AK_TILE_LIB_SLOW) \
	    -- $(REV1_TOP_RTL) $(call logged,$(AK_REV1)/synth.log)
	grep -h -E '^(cells|registers|area|worst|total)' $(@D)/results.rpt

# The base is the 1.2 layout rebuilt from the sources of this commit. Its digests must equal those that
# release 1.2 built, or the change would not be metal-only against the masks that 1.2 made.
REV1_BASE_FILES := $(AK)/final/alfalfa_knn.def $(AK)/final/alfalfa_knn.gds $(AK)/final/alfalfa_knn.v \
    $(AK)/scan_chains.txt $(QUERY_TILE_GDS) $(QUERY_TILE_DEF) $(QUERY_TILE_NETLIST) $(QUERY_TILE_LEF) \
    $(QUERY_TILE_SCAN_CHAINS) $(AK_TILE_TIMING_FILES)
.PHONY: alfalfa_knn_rev1-base
alfalfa_knn_rev1-base: $(AK_REV1)/base.passed
$(AK_REV1)/base.passed: $(REV1_BASE_FILES) eco/rev1_base.sha256
	mkdir -p $(@D)
	cd $(BUILD) && sha256sum --check --strict $(abspath eco/rev1_base.sha256) > $(abspath $(AK_REV1))/base.log 2>&1 || \
	    { cat $(abspath $(AK_REV1))/base.log; echo "rev1: the rebuilt base differs from release 1.2"; exit 1; }
	cat $(AK_REV1)/base.log
	touch $@

# ECO stage on the base's final database
.PHONY: alfalfa_knn_rev1-eco alfalfa_knn_rev1 alfalfa_knn_rev1-check signoff-alfalfa_knn_rev1
alfalfa_knn_rev1-eco: $(AK_REV1)/alfalfa_knn_eco.odb
$(AK_REV1)/eco.stamp: $(AK_REV1)/base.passed $(AK)/final/alfalfa_knn.odb $(AK_FLOW)/rev1.tcl $(AK_FLOW)/eco_rev1.tcl \
    $(AK_SCRIPTS) flow/lib/report.tcl $(PNR_ECO_ROUTE) $(ALFALFA_KNN_FUNC_SDC) FORCE
	$(call content_stamp,$(AK_STAMP_TEXT))
$(AK_REV1)/alfalfa_knn_eco.odb $(AK_REV1)/scan_chains.txt &: $(AK_REV1)/eco.stamp
	TOP_RESULTS=$(AK_REV1) TOP_BASE_DB=$(AK)/final/alfalfa_knn.odb TOP_BASE_CHAINS=$(AK)/scan_chains.txt \
	    TOP_ECO=$(AK_FLOW)/eco_rev1.tcl TOP_ECO_ROUTE=$(PNR_ECO_ROUTE) $(PNR_RUN) $(AK_FLOW)/rev1.tcl \
	    $(call logged,$(AK_REV1)/eco.log)
	cat $(AK_REV1)/reports/rev1_change.rpt
	head -n 1 $(AK_REV1)/reports/rev1_before.rpt $(AK_REV1)/reports/rev1.rpt $(AK_REV1)/reports/rev1_before_fast.rpt \
	    $(AK_REV1)/reports/rev1_fast.rpt

# final database, DEF, netlist and the merged GDS, by the base's own final stage; the fill is already
# in place, so the filler step finds no gap
AK_REV1_FINAL := $(AK_REV1)/final
alfalfa_knn_rev1: $(AK_REV1_FINAL)/alfalfa_knn.def
$(addprefix $(AK_REV1_FINAL)/alfalfa_knn.,def gds odb v spef sdc lef) &: $(AK_REV1)/alfalfa_knn_eco.odb \
    $(AK_FLOW)/final.tcl $(AK_TILE_GDS)
	TOP_RESULTS=$(AK_REV1) TOP_FINAL_IN=$(AK_REV1)/alfalfa_knn_eco.odb $(PNR_RUN) $(AK_FLOW)/final.tcl \
	    $(call logged,$(AK_REV1)/final.log)
	$(call ak_clocks,$(AK_REV1_FINAL)/alfalfa_knn.odb,rev1,extract)
	head -n 1 $(AK_REV1)/reports/final.rpt $(AK_REV1)/reports/final_fast.rpt

# timing views of the changed top, one corner a session
ALFALFA_KNN_REV1_VIEW_FILES := $(foreach corner,ss tt ff,$(AK_REV1_FINAL)/alfalfa_knn_$(corner).lib)
$(AK_REV1_FINAL)/alfalfa_knn_%.lib: $(AK_REV1_FINAL)/alfalfa_knn.def flow/alfalfa_knn/timing_view.tcl \
    $(ALFALFA_KNN_FUNC_SDC) $(AK_TILE_FINAL_VIEWS)/query_tile_%.lib
	PLATFORM_DIR=$(KIT) TILE_LEF=$(AK_TILE_LEF) VIEW_CORNER=$* VIEW_TILE_LIB=$(AK_TILE_FINAL_VIEWS)/query_tile_$*.lib \
	    VIEW_DEF=$< VIEW_SDC=$(ALFALFA_KNN_FUNC_SDC) VIEW_OUT=$(@D) \
	    $(PNR_RUN) flow/alfalfa_knn/timing_view.tcl $(call logged,$(@D)/view_$*.log)

# The released top is metal revision 1: the hand-off package and the project's checks read it.
AK_RELEASED := $(AK_REV1_FINAL)
AK_RELEASED_CHAINS := $(AK_REV1)/scan_chains.txt
AK_RELEASED_CHANGE := $(AK_REV1)/reports/rev1_change.rpt
AK_RELEASED_BASE := $(AK)/final/alfalfa_knn.def
AK_RELEASED_USE := metal revision 1
$(AK_RELEASED_CHANGE): $(AK_REV1)/alfalfa_knn_eco.odb
CHECKS_TOP_OUT := $(BUILD)/signoff/alfalfa_knn_rev1
CHECKS_TOP_LAYOUT := $(AK_REV1_FINAL)/alfalfa_knn.odb
CHECKS_TOP_SCAN_CHAINS := $(AK_REV1)/scan_chains.txt
CHECKS_TOP_TARGETS := flow/check/alfalfa_knn_rev1.targets
CHECKS_RESET_RTL := $(patsubst rtl/%,$(REV1_SRC)/rtl/%,$(QUERY_TILE_RTL) $(filter-out $(QUERY_TILE_RTL),$(ALFALFA_KNN_RTL))) \
    $(wildcard tb/models/*.sv)
check-reset: rev1-sources
all: alfalfa_knn_rev1 $(ALFALFA_KNN_REV1_VIEW_FILES)

# whole sign-off of the changed top, once the tile's own run has passed
signoff-alfalfa_knn_rev1: $(AK_REV1_FINAL)/alfalfa_knn.def $(AK_REV1_FINAL)/alfalfa_knn.gds $(AK_REV1)/synth/alfalfa_knn.v \
    $(REV1_SRC)/patched handoff-alfalfa_knn-views
	signoff run signoff/alfalfa_knn_rev1.toml -D tile_views=$(AK_TILE_VIEWS) -D tile_timing=$(AK_TILE_TIMING) \
	    -D top=$(AK) -D handoff=$(HANDOFF) -j $(AK_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
signoff-alfalfa_knn_rev1: | signoff-query_tile
endif

# floorplan and scan targets on the changed top, with the used spares held to their new connections
alfalfa_knn_rev1-check: $(AK_REV1)/check/passed
$(AK_REV1)/check/passed: $(AK_REV1_FINAL)/alfalfa_knn.odb $(AK_REV1)/scan_chains.txt flow/check/floorplan.tcl \
    flow/check/alfalfa_knn_rev1.targets
	mkdir -p $(@D)
	CHECK_DESIGN=$(AK_REV1_FINAL)/alfalfa_knn.odb CHECK_TARGETS=flow/check/alfalfa_knn_rev1.targets \
	    CHECK_CHAINS=$(AK_REV1)/scan_chains.txt \
	    $(PNR_RUN) flow/check/floorplan.tcl $(call logged,$(@D)/check.log)
	grep -E '^(PASS|FAIL)' $(@D)/check.log | grep -E '^FAIL|spares/used|scan/(spares|coverage)'
	touch $@

# pictures of the changed top: the whole die, and the nets that the revision routed again, picked out
.PHONY: alfalfa_knn_rev1-pictures
alfalfa_knn_rev1-pictures: $(AK)/pictures/rev1_layout.png $(AK)/pictures/rev1_change.png
$(AK)/pictures/rev1_layout.png: $(AK_REV1_FINAL)/alfalfa_knn.def $(AK_FLOW)/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_LAYERS=M3,M4,M5,M6,M7 PICTURE_AREA=$(AK_DIE) \
	    PICTURE_RESOLUTION=0.6 $(AK_PICTURE) $(call logged,$(@D)/rev1_layout.log)
$(AK)/pictures/rev1_change.png: $(AK_REV1_FINAL)/alfalfa_knn.def $(AK_REV1)/reports/rev1_change.rpt $(AK_FLOW)/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_LAYERS= PICTURE_AREA=155,60,250,200 PICTURE_RESOLUTION=0.15 \
	    PICTURE_NETS=$$(sed -n 's/^nets [0-9]*: //p' $(AK_REV1)/reports/rev1_change.rpt | tr ' ' ',') \
	    $(AK_PICTURE) $(call logged,$(@D)/rev1_change.log)
