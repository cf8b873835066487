# Hand-off package for cluster integration: both levels' layouts and views, the constraints and timing
# views of each speed grade, scan chains, flat timing, clock insertion and a manifest

# variant
# The derivative's package has a folder of its own, and its files carry the variant in their names
# (query_tile_k16.lef, alfalfa_knn_k16_ss.lib). The modules, cells and libraries inside them keep the
# design's names, as the layouts do.
HANDOFF ?= $(BUILD)/handoff$(VARIANT_SUFFIX)
HANDOFF_WORK ?= $(HANDOFF)-work
HANDOFF_FLOW := flow/handoff
HANDOFF_TILE := $(HANDOFF)/$(QT_NAME)
HANDOFF_TOP := $(HANDOFF)/$(AK_NAME)
HANDOFF_VIEWS := $(HANDOFF_WORK)/views
HANDOFF_MAKE := make$(if $(VARIANT), VARIANT=$(VARIANT))
HANDOFF_TEXT := python3 $(HANDOFF_FLOW)/package.py
HANDOFF_SCRIPTS := $(HANDOFF_FLOW)/package.py $(HANDOFF_FLOW)/handoff.mk

# the top as released: its final layout folder and chain file, and for a metal-only release the ECO
# stage's record of the change and the base it started from
AK_RELEASED ?= $(AK)/final
AK_RELEASED_CHAINS ?= $(AK)/scan_chains.txt
AK_RELEASED_CHANGE ?=
AK_RELEASED_BASE ?=
AK_RELEASED_USE ?=

HANDOFF_FORBID = --forbid "$(SYNTH) $(PNR) $(SIM) $(EQUIV)"

# Both levels place LVT and SLVT cells, so every library of both flavors is read.
handoff_libs = $(sort $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*) \
    $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*))
handoff_kit_corner = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))

# The constraints name the newest commit of the sources that the views are built from. The committed
# views are not among them, so committing the views leaves their own header as it was.
HANDOFF_SOURCES := rtl constraints flow tools Makefile
handoff_comma := ,
handoff_commit = $(or $(shell git log -1 --format=%H -- $(HANDOFF_SOURCES) 2>/dev/null),unknown), the newest to \
    change rtl, constraints, flow, tools or the Makefile$(if $(shell git status --porcelain -- $(HANDOFF_SOURCES) \
    2>/dev/null),$(handoff_comma) which have uncommitted changes)

# speed grades
# One layout serves both grades, so each level has one layout, abstract, netlist, parasitics, pin table,
# chain list and spare list. Constraints, timing views and flat timing come once for each grade. The
# 1,066 MHz grade's files keep the names of release 1.4, which cluster integration reads, and the
# 1,200 MHz grade's add _1200 to the design's name (query_tile_1200.func.sdc, alfalfa_knn_1200_ss.lib).
# The derivative has the 1,066 MHz grade alone.
HANDOFF_SUFFIX_1066 :=
HANDOFF_SUFFIX_1200 := _1200
ifeq ($(VARIANT),)
HANDOFF_GRADES := 1066 1200
HANDOFF_VARIANT_TEXT :=
HANDOFF_GRADE_TEXT_1066 := speed grade 1,066 MHz
HANDOFF_GRADE_TEXT_1200 := speed grade 1,200 MHz
HANDOFF_TITLE := Alfalfa-KNN
else
HANDOFF_GRADES := 1066
HANDOFF_VARIANT_TEXT := , derivative K16
HANDOFF_GRADE_TEXT_1066 := derivative K16, speed grade 1,066 MHz
HANDOFF_TITLE := Alfalfa-KNN derivative K16
endif
HANDOFF_TIMING := $(HANDOFF)/timing
HANDOFF_TIMING_FOLDERS := $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_TIMING)$(HANDOFF_SUFFIX_$(grade)))

# grade and corner of a rule's stem (ss, 1200_ss, _1200.func, timing_1200), and a design's name in each grade
handoff_grade = $(if $(findstring 1200,$(1)),1200,1066)
handoff_suffix = $(HANDOFF_SUFFIX_$(call handoff_grade,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_names = $(foreach grade,$(HANDOFF_GRADES),$(1)$(HANDOFF_SUFFIX_$(grade)))

# source constraints by file name and mode (both grades share the shift mode)
HANDOFF_SDC_$(QT_NAME).func := $(QUERY_TILE_FUNC_SDC)
HANDOFF_SDC_$(QT_NAME).shift := $(QUERY_TILE_SHIFT_SDC)
HANDOFF_SDC_$(QT_NAME)_1200.func := $(QUERY_TILE_1200_FUNC_SDC)
HANDOFF_SDC_$(QT_NAME)_1200.shift := $(QUERY_TILE_SHIFT_SDC)
HANDOFF_SDC_$(AK_NAME).func := $(ALFALFA_KNN_FUNC_SDC)
HANDOFF_SDC_$(AK_NAME).shift := $(ALFALFA_KNN_SHIFT_SDC)
HANDOFF_SDC_$(AK_NAME)_1200.func := $(ALFALFA_KNN_1200_FUNC_SDC)
HANDOFF_SDC_$(AK_NAME)_1200.shift := $(ALFALFA_KNN_SHIFT_SDC)
handoff_source = $(HANDOFF_SDC_$(1)$(call handoff_suffix,$(2)).$(3))

handoff_text = $(foreach name,$(call handoff_names,$(1)),$(foreach corner,ss tt ff,$(2)/$(name)_$(corner).lib) \
    $(foreach mode,func shift,$(2)/$(name).$(mode).sdc))
HANDOFF_TILE_TEXT := $(HANDOFF_TILE)/$(QT_NAME).lef $(call handoff_text,$(QT_NAME),$(HANDOFF_TILE))
HANDOFF_TOP_TEXT := $(HANDOFF_TOP)/$(AK_NAME).lef $(call handoff_text,$(AK_NAME),$(HANDOFF_TOP)) \
    $(HANDOFF_TOP)/$(AK_NAME).pins.rst
HANDOFF_TILE_FILES := $(HANDOFF_TILE_TEXT) $(addprefix $(HANDOFF_TILE)/$(QT_NAME).,gds v spef pins.rst) \
    $(addprefix $(HANDOFF_TILE)/$(QT_NAME).,scan.tsv scan_order.tsv spares.tsv)
HANDOFF_TOP_FILES := $(HANDOFF_TOP_TEXT) $(addprefix $(HANDOFF_TOP)/$(AK_NAME).,gds v spef) \
    $(addprefix $(HANDOFF_TOP)/$(AK_NAME).,scan.tsv scan_order.tsv spares.tsv) \
    $(if $(AK_RELEASED_CHANGE),$(HANDOFF_TOP)/$(AK_NAME).change.tsv)
HANDOFF_TIMING_FILES := $(foreach folder,$(HANDOFF_TIMING_FOLDERS),$(folder)/flat_timing.rpt \
    $(foreach corner,ss tt ff,$(folder)/clock_$(corner).tsv))
HANDOFF_VIEW_FILES := $(foreach name,$(call handoff_names,$(QT_NAME)) $(call handoff_names,$(AK_NAME)), \
    $(foreach corner,ss tt ff,$(HANDOFF_VIEWS)/$(name)_$(corner).lib))

# Each text view depends on a stamp of its inputs' content and of the text of its header, so it is
# written again when either changes, and never for a date alone. The constraints' header names a
# commit, which changes with no input file. The timing views that the package copies have stamps too.
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_STAMP_FILES := $(foreach view,$(notdir $(HANDOFF_TILE_TEXT) $(HANDOFF_TOP_TEXT)),$(HANDOFF_STAMPS)/$(view)) \
    $(foreach view,$(notdir $(HANDOFF_VIEW_FILES)),$(HANDOFF_STAMPS)/work_$(view))
.SECONDARY: $(HANDOFF_STAMP_FILES)

.PHONY: handoff handoff-query_tile-views handoff-alfalfa_knn-views handoff-timing handoff-timing-views views
handoff: $(HANDOFF)/manifest.tsv
handoff-query_tile-views: $(HANDOFF_TILE_TEXT)
handoff-alfalfa_knn-views: $(HANDOFF_TOP_TEXT)
handoff-timing: $(HANDOFF_TIMING_FILES)
handoff-timing-views: $(HANDOFF_VIEW_FILES)

# what sets one grade's files apart from the other's: the constraints, and for the top the tile views
# that it reads
define handoff_grade_inputs
$(foreach corner,ss tt ff,$(HANDOFF_STAMPS)/work_$(QT_NAME)$(1)_$(corner).lib): $(HANDOFF_SDC_$(QT_NAME)$(1).func)
$(foreach corner,ss tt ff,$(HANDOFF_STAMPS)/work_$(AK_NAME)$(1)_$(corner).lib): $(HANDOFF_SDC_$(AK_NAME)$(1).func)
$(HANDOFF_STAMPS)/$(QT_NAME)$(1).func.sdc: $(HANDOFF_SDC_$(QT_NAME)$(1).func)
$(HANDOFF_STAMPS)/$(QT_NAME)$(1).shift.sdc: $(HANDOFF_SDC_$(QT_NAME)$(1).shift)
$(HANDOFF_STAMPS)/$(AK_NAME)$(1).func.sdc: $(HANDOFF_SDC_$(AK_NAME)$(1).func)
$(HANDOFF_STAMPS)/$(AK_NAME)$(1).shift.sdc: $(HANDOFF_SDC_$(AK_NAME)$(1).shift)
$(foreach mode,func shift,$(HANDOFF_STAMPS)/$(AK_NAME)$(1).$(mode).sdc): \
    $(HANDOFF_VIEWS)/$(QT_NAME)$(1)_ss.lib $(HANDOFF_VIEWS)/$(QT_NAME)$(1)_ff.lib
$(HANDOFF_TIMING)$(1)/flat_timing.rpt: $(HANDOFF_SDC_$(AK_NAME)$(1).func) $(HANDOFF_SDC_$(AK_NAME)$(1).shift)
$(foreach corner,ss tt ff,$(HANDOFF_TIMING)$(1)/clock_$(corner).tsv): $(HANDOFF_TOP)/$(AK_NAME)$(1).func.sdc
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_grade_inputs,$(HANDOFF_SUFFIX_$(grade)))))

# abstracts
$(HANDOFF_STAMPS)/$(QT_NAME).lef: $(QUERY_TILE_LEF) $(HANDOFF_SCRIPTS) FORCE
	$(call content_stamp,$(QUERY_TILE_LEF))
$(HANDOFF_TILE)/$(QT_NAME).lef: $(HANDOFF_STAMPS)/$(QT_NAME).lef
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) view --kind lef --source $(QUERY_TILE_LEF) --out $@ $(HANDOFF_FORBID) \
	    --header "query_tile abstract$(HANDOFF_VARIANT_TEXT)" \
	    --header "Written by $(HANDOFF_MAKE) handoff from $(QUERY_TILE_LEF), the abstract of the final layout."

$(HANDOFF_STAMPS)/$(AK_NAME).lef: $(AK_RELEASED)/alfalfa_knn.lef $(HANDOFF_SCRIPTS) FORCE
	$(call content_stamp,$(AK_RELEASED)/alfalfa_knn.lef)
$(HANDOFF_TOP)/$(AK_NAME).lef: $(HANDOFF_STAMPS)/$(AK_NAME).lef
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) view --kind lef --source $(AK_RELEASED)/alfalfa_knn.lef --out $@ $(HANDOFF_FORBID) \
	    --header "alfalfa_knn abstract$(HANDOFF_VARIANT_TEXT)" \
	    --header "Written by $(HANDOFF_MAKE) handoff from $(AK_RELEASED)/alfalfa_knn.lef, the abstract of the final layout."

# timing views of each grade and corner, from the final layouts
# Each view is written in a session with only its corner loaded, from its grade's constraints without their
# driving cells. The tile's views are written with scan_en free, as the top reads them, so that they hold
# the arcs of both modes, and the top's views read the tiles by their view of the same grade and corner.
$(HANDOFF_STAMPS)/work_$(QT_NAME)_%.lib: $(QT)/7_final.odb $(AK_FLOW)/tile_views.tcl FORCE
	$(call content_stamp,$(PNR_VERSION) $(KIT))
$(HANDOFF_VIEWS)/$(QT_NAME)_%.lib: $(HANDOFF_STAMPS)/work_$(QT_NAME)_%.lib
	rm -rf $(HANDOFF_VIEWS)/$(QT_NAME)_$*
	mkdir -p $(HANDOFF_VIEWS)/$(QT_NAME)_$*
	TILE_DB=$(QT)/7_final.odb TILE_SDC=$(call handoff_source,$(QT_NAME),$*,func) TILE_EXTRACT=1 \
	    TILE_VIEWS_OUT=$(HANDOFF_VIEWS)/$(QT_NAME)_$* TILE_VIEW_CORNER=$(call handoff_corner,$*) \
	    PLATFORM_DIR=$(KIT) TOP_THREADS=$(THREADS) \
	    $(PNR_RUN) $(AK_FLOW)/tile_views.tcl $(call logged,$(HANDOFF_VIEWS)/$(QT_NAME)_$*/session.log)
	cp $(HANDOFF_VIEWS)/$(QT_NAME)_$*/query_tile_$(call handoff_corner,$*).lib $@

$(HANDOFF_STAMPS)/work_$(AK_NAME)_%.lib: $(AK_RELEASED)/alfalfa_knn.def $(AK_TILE_LEF) $(HANDOFF_VIEWS)/$(QT_NAME)_%.lib \
    flow/alfalfa_knn/timing_view.tcl FORCE
	$(call content_stamp,$(PNR_VERSION) $(KIT))
$(HANDOFF_VIEWS)/$(AK_NAME)_%.lib: $(HANDOFF_STAMPS)/work_$(AK_NAME)_%.lib
	rm -rf $(HANDOFF_VIEWS)/$(AK_NAME)_$*
	mkdir -p $(HANDOFF_VIEWS)/$(AK_NAME)_$*
	VIEW_DEF=$(AK_RELEASED)/alfalfa_knn.def VIEW_SDC=$(call handoff_source,$(AK_NAME),$*,func) \
	    VIEW_TILE_LIB=$(HANDOFF_VIEWS)/$(QT_NAME)_$*.lib VIEW_CORNER=$(call handoff_corner,$*) \
	    VIEW_OUT=$(HANDOFF_VIEWS)/$(AK_NAME)_$* PLATFORM_DIR=$(KIT) TILE_LEF=$(AK_TILE_LEF) \
	    $(PNR_RUN) flow/alfalfa_knn/timing_view.tcl $(call logged,$(HANDOFF_VIEWS)/$(AK_NAME)_$*/session.log)
	cp $(HANDOFF_VIEWS)/$(AK_NAME)_$*/alfalfa_knn_$(call handoff_corner,$*).lib $@

$(HANDOFF_STAMPS)/$(QT_NAME)_%.lib: $(HANDOFF_VIEWS)/$(QT_NAME)_%.lib $(HANDOFF_SCRIPTS) FORCE
	$(call content_stamp,$(HANDOFF_VIEWS) $(call handoff_source,$(QT_NAME),$*,func))
$(HANDOFF_TILE)/$(QT_NAME)_%.lib: $(HANDOFF_STAMPS)/$(QT_NAME)_%.lib
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) view --kind lib --source $(HANDOFF_VIEWS)/$(QT_NAME)_$*.lib --out $@ $(HANDOFF_FORBID) \
	    --header "query_tile timing view, $(HANDOFF_GRADE_TEXT_$(call handoff_grade,$*)), corner $(call handoff_corner,$*)" \
	    --header "Written by $(HANDOFF_MAKE) handoff from $(HANDOFF_VIEWS)/$(QT_NAME)_$*.lib, which was written from the" \
	    --header "final layout with extracted wires, scan_en free and $(call handoff_source,$(QT_NAME),$*,func)," \
	    --header "in a session with only this corner loaded."
$(HANDOFF_STAMPS)/$(AK_NAME)_%.lib: $(HANDOFF_VIEWS)/$(AK_NAME)_%.lib $(HANDOFF_SCRIPTS) FORCE
	$(call content_stamp,$(HANDOFF_VIEWS) $(call handoff_source,$(AK_NAME),$*,func))
$(HANDOFF_TOP)/$(AK_NAME)_%.lib: $(HANDOFF_STAMPS)/$(AK_NAME)_%.lib
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) view --kind lib --source $(HANDOFF_VIEWS)/$(AK_NAME)_$*.lib --out $@ $(HANDOFF_FORBID) \
	    --header "alfalfa_knn timing view, $(HANDOFF_GRADE_TEXT_$(call handoff_grade,$*)), corner $(call handoff_corner,$*)" \
	    --header "Written by $(HANDOFF_MAKE) handoff from $(HANDOFF_VIEWS)/$(AK_NAME)_$*.lib, which was written from the" \
	    --header "final layout with extracted wires, $(call handoff_source,$(AK_NAME),$*,func) and the tiles by" \
	    --header "their view of this grade and corner, in a session with only this corner loaded."

# standalone constraints: $(call handoff_sdc,DESIGN,DATABASE,PARASITICS,SLOW_EXTRA,FAST_EXTRA) for the
# view $@, whose name gives the grade and mode
handoff_mode = $(subst .,,$(suffix $(basename $(@F))))
handoff_sdc = mkdir -p $(@D) $(HANDOFF_WORK) && \
    HANDOFF_DB=$(2) HANDOFF_SPEF=$(3) HANDOFF_SDC=$(HANDOFF_SDC_$(basename $(@F))) HANDOFF_OUT=$(HANDOFF_WORK)/$(@F) \
    HANDOFF_LIBS_SLOW="$(call handoff_libs,SS) $(4)" HANDOFF_LIBS_FAST="$(call handoff_libs,FF) $(5)" \
    $(PNR_RUN) $(HANDOFF_FLOW)/sdc.tcl $(call logged,$(HANDOFF_WORK)/$(@F).log) && \
    $(HANDOFF_TEXT) view --kind sdc --source $(HANDOFF_WORK)/$(@F) --out $@ $(HANDOFF_FORBID) \
    --header "$(1) constraints, $(HANDOFF_GRADE_TEXT_$(call handoff_grade,$(@F))), mode $(handoff_mode)" \
    --header "Written by $(HANDOFF_MAKE) handoff ($(HANDOFF_FLOW)/sdc.tcl) after the clock tree. Each port budget counts" \
    --header "from a fixed register clock pin, the one nearest the mean clock arrival at both corners, and the" \
    --header "driving cells name no library, so the file stands alone and serves every corner." \
    --header "source: $(HANDOFF_SDC_$(basename $(@F)))" \
    --header "database: $(2), parasitics $(3)" \
    --header "corners: ss and ff, both loaded to choose the reference pins" \
    --header "commit: $(handoff_commit)"

$(HANDOFF_STAMPS)/$(QT_NAME)%.sdc: $(QT)/7_final.odb $(QUERY_TILE_SPEF) $(HANDOFF_FLOW)/sdc.tcl $(HANDOFF_SCRIPTS) FORCE
	$(call content_stamp,$(PNR_VERSION) $(handoff_commit))
$(HANDOFF_TILE)/$(QT_NAME)%.sdc: $(HANDOFF_STAMPS)/$(QT_NAME)%.sdc
	$(call handoff_sdc,query_tile,$(QT)/7_final.odb,$(QUERY_TILE_SPEF))
$(HANDOFF_STAMPS)/$(AK_NAME)%.sdc: $(AK_RELEASED)/alfalfa_knn.odb $(AK_RELEASED)/alfalfa_knn.spef \
    $(HANDOFF_FLOW)/sdc.tcl $(HANDOFF_SCRIPTS) FORCE
	$(call content_stamp,$(PNR_VERSION) $(AK_RELEASED) $(handoff_commit))
$(HANDOFF_TOP)/$(AK_NAME)%.sdc: $(HANDOFF_STAMPS)/$(AK_NAME)%.sdc
	$(call handoff_sdc,alfalfa_knn,$(AK_RELEASED)/alfalfa_knn.odb,$(AK_RELEASED)/alfalfa_knn.spef, \
	    $(HANDOFF_VIEWS)/$(QT_NAME)$(call handoff_suffix,$*)_ss.lib,$(HANDOFF_VIEWS)/$(QT_NAME)$(call handoff_suffix,$*)_ff.lib)

# pin tables
$(HANDOFF_TILE)/$(QT_NAME).pins.rst: $(HANDOFF_STAMPS)/$(QT_NAME).lef
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) pins --design query_tile --lef $(QUERY_TILE_LEF) --out $@ --make "$(HANDOFF_MAKE)"
$(HANDOFF_TOP)/$(AK_NAME).pins.rst: $(HANDOFF_STAMPS)/$(AK_NAME).lef
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) pins --design alfalfa_knn --lef $(AK_RELEASED)/alfalfa_knn.lef --out $@ --make "$(HANDOFF_MAKE)"

# scan chains
$(HANDOFF_TILE)/$(QT_NAME).scan.tsv $(HANDOFF_TILE)/$(QT_NAME).scan_order.tsv &: $(QUERY_TILE_SCAN_CHAINS) \
    $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) scan --design query_tile --chains $< --summary $(HANDOFF_TILE)/$(QT_NAME).scan.tsv \
	    --order $(HANDOFF_TILE)/$(QT_NAME).scan_order.tsv --make "$(HANDOFF_MAKE)"
$(HANDOFF_TOP)/$(AK_NAME).scan.tsv $(HANDOFF_TOP)/$(AK_NAME).scan_order.tsv &: $(AK_RELEASED_CHAINS) \
    $(AK_TILE_SCAN_CHAINS) $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) scan --design alfalfa_knn --chains $< --tile-chains $(AK_TILE_SCAN_CHAINS) \
	    --summary $(HANDOFF_TOP)/$(AK_NAME).scan.tsv --order $(HANDOFF_TOP)/$(AK_NAME).scan_order.tsv \
	    --make "$(HANDOFF_MAKE)"

# spare cells
$(HANDOFF_TILE)/$(QT_NAME).spares.tsv: $(QUERY_TILE_DEF) $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) spares --design query_tile --def $< --out $@ --make "$(HANDOFF_MAKE)"
$(HANDOFF_TOP)/$(AK_NAME).spares.tsv: $(AK_RELEASED)/alfalfa_knn.def $(AK_RELEASED_CHANGE) $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) spares --design alfalfa_knn --def $< --out $@ --make "$(HANDOFF_MAKE)" \
	    $(if $(AK_RELEASED_CHANGE),--change $(AK_RELEASED_CHANGE) --use "$(AK_RELEASED_USE)")

# change list of a metal-only release: used spares, nets routed again, layers touched
$(HANDOFF_TOP)/$(AK_NAME).change.tsv: $(AK_RELEASED)/alfalfa_knn.def $(AK_RELEASED_CHANGE) $(AK_RELEASED_BASE) \
    $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) change --design alfalfa_knn --report $(AK_RELEASED_CHANGE) --def $< --base $(AK_RELEASED_BASE) \
	    --use "$(AK_RELEASED_USE)" --out $@ --make "$(HANDOFF_MAKE)"

# layout, netlists and parasitics, renamed by variant
$(addprefix $(HANDOFF_TILE)/$(QT_NAME).,gds v spef): $(HANDOFF_TILE)/$(QT_NAME).%: $(QUERY_TILE_VIEWS)/query_tile.%
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TOP)/$(AK_NAME).gds: $(AK_RELEASED)/alfalfa_knn.gds
	@mkdir -p $(@D)
	cp $< $@
$(addprefix $(HANDOFF_TOP)/$(AK_NAME).,v spef): $(HANDOFF_TOP)/$(AK_NAME).%: $(AK_RELEASED)/alfalfa_knn.odb
	@mkdir -p $(@D)
	cp $(AK_RELEASED)/alfalfa_knn.$* $@

# flat timing of both levels for each grade, on the package's netlists and parasitics, with the grade's
# constraints of the top
# Each level's one SPEF serves both corners, since the kit has one set of extraction rules. The check
# gets every file by its own variable, and the files are also linked into folders laid out as sign-off's
# (layout/final.v, parasitics/SS.spef and FF.spef), so that its default paths point to them as well.
handoff_flat_level = mkdir -p $(1)/$(2)/layout $(1)/$(2)/parasitics && \
    ln -sfn $(abspath $(3)) $(1)/$(2)/layout/final.v && \
    ln -sfn $(abspath $(4)) $(1)/$(2)/parasitics/SS.spef && \
    ln -sfn $(abspath $(4)) $(1)/$(2)/parasitics/FF.spef

# The 1,200 MHz grade is held to positive setup, as in the project's checks of that grade, since release
# 1.4's 25 ps aim was set at 938 ps.
HANDOFF_FLAT_AIMS_1200 := CHECKS_FLAT_SETUP_AIM=0.0
$(addsuffix /flat_timing.rpt,$(HANDOFF_TIMING_FOLDERS)): $(HANDOFF)/%/flat_timing.rpt: $(HANDOFF_TOP)/$(AK_NAME).v \
    $(HANDOFF_TOP)/$(AK_NAME).spef $(HANDOFF_TILE)/$(QT_NAME).v $(HANDOFF_TILE)/$(QT_NAME).spef \
    checks/flat_timing.tcl checks/flat_timing.py checks/clock_skew.py $(HANDOFF_FLOW)/handoff.mk
	rm -rf $(HANDOFF_WORK)/$*/flat_inputs $(HANDOFF_WORK)/$*/checks $(@D)/flat
	$(call handoff_flat_level,$(HANDOFF_WORK)/$*/flat_inputs,alfalfa_knn,$(HANDOFF_TOP)/$(AK_NAME).v,$(HANDOFF_TOP)/$(AK_NAME).spef)
	$(call handoff_flat_level,$(HANDOFF_WORK)/$*/flat_inputs,query_tile,$(HANDOFF_TILE)/$(QT_NAME).v,$(HANDOFF_TILE)/$(QT_NAME).spef)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k CHECKS=$(HANDOFF_WORK)/$*/checks \
	    CHECKS_FUNC_SDC=$(call handoff_source,$(AK_NAME),$*,func) \
	    CHECKS_SHIFT_SDC=$(call handoff_source,$(AK_NAME),$*,shift) $(HANDOFF_FLAT_AIMS_$(call handoff_grade,$*)) \
	    CHECKS_TOP_OUT=$(HANDOFF_WORK)/$*/flat_inputs/alfalfa_knn CHECKS_TILE_OUT=$(HANDOFF_WORK)/$*/flat_inputs/query_tile \
	    CHECKS_TOP_NETLIST=$(HANDOFF_TOP)/$(AK_NAME).v CHECKS_TILE_NETLIST=$(HANDOFF_TILE)/$(QT_NAME).v \
	    CHECKS_TOP_SPEF_SLOW=$(HANDOFF_TOP)/$(AK_NAME).spef CHECKS_TOP_SPEF_FAST=$(HANDOFF_TOP)/$(AK_NAME).spef \
	    CHECKS_TILE_SPEF_SLOW=$(HANDOFF_TILE)/$(QT_NAME).spef CHECKS_TILE_SPEF_FAST=$(HANDOFF_TILE)/$(QT_NAME).spef \
	    check-flat-timing check-clock-skew || touch $(HANDOFF_WORK)/$*/checks/failed
	for session in $(HANDOFF_WORK)/$*/checks/flat/*/; do \
	    mkdir -p $(@D)/flat/$$(basename $$session); \
	    cp $$session/*.rpt $$session/figures.tsv $(@D)/flat/$$(basename $$session)/; \
	done
	cp $(HANDOFF_WORK)/$*/checks/flat/clock_skew.rpt $(@D)/clock_skew.rpt
	cp $(HANDOFF_WORK)/$*/checks/flat/flat_timing.rpt $@
	@! test -e $(HANDOFF_WORK)/$*/checks/failed || { echo "handoff: flat timing failed, see $(@D)"; exit 1; }

# clock insertion at each corner, both levels flat, read with the package's own constraints of the grade
$(filter %.tsv,$(HANDOFF_TIMING_FILES)): $(HANDOFF)/%.tsv: $(HANDOFF_TOP)/$(AK_NAME).v $(HANDOFF_TOP)/$(AK_NAME).spef \
    $(HANDOFF_TILE)/$(QT_NAME).v $(HANDOFF_TILE)/$(QT_NAME).spef $(HANDOFF_FLOW)/clock.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/$(*D)
	HANDOFF_CORNER=$(call handoff_corner,$(*F)) HANDOFF_THREADS=$(THREADS) \
	    HANDOFF_LIBS="$(call handoff_libs,$(call handoff_kit_corner,$(call handoff_corner,$(*F))))" \
	    HANDOFF_TOP_NETLIST=$(HANDOFF_TOP)/$(AK_NAME).v HANDOFF_TILE_NETLIST=$(HANDOFF_TILE)/$(QT_NAME).v \
	    HANDOFF_TOP_SPEF=$(HANDOFF_TOP)/$(AK_NAME).spef HANDOFF_TILE_SPEF=$(HANDOFF_TILE)/$(QT_NAME).spef \
	    HANDOFF_SDC=$(HANDOFF_TOP)/$(AK_NAME)$(call handoff_suffix,$(*D)).func.sdc HANDOFF_OUT=$@ \
	    $(PNR_RUN) $(HANDOFF_FLOW)/clock.tcl $(call logged,$(HANDOFF_WORK)/$*.log)
	head -n 3 $@

# manifest, rewritten on every call since the state of the checkout can change without any file
$(HANDOFF)/manifest.tsv: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_TIMING_FILES) FORCE
	$(HANDOFF_TEXT) manifest --folder $(HANDOFF) --out $@ --title "$(HANDOFF_TITLE)" --make "$(HANDOFF_MAKE)"
	head -n 3 $@

# committed copies of the text views
# The constraints' header names the sources' newest commit, so the sources are committed first and the
# views after them, in a commit of their own.
views: $(HANDOFF_TILE_TEXT) $(HANDOFF_TOP_TEXT)
	mkdir -p views/$(QT_NAME) views/$(AK_NAME)
	cp $(HANDOFF_TILE_TEXT) views/$(QT_NAME)/
	cp $(HANDOFF_TOP_TEXT) views/$(AK_NAME)/
