# Hand-off package for cluster integration: both levels' views, standalone constraints, scan chains,
# flat timing, clock insertion and a manifest

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)-work
HANDOFF_FLOW := flow/handoff
HANDOFF_TILE := $(HANDOFF)/query_tile
HANDOFF_TOP := $(HANDOFF)/alfalfa_knn
HANDOFF_TIMING := $(HANDOFF)/timing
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

HANDOFF_TILE_TEXT := $(HANDOFF_TILE)/query_tile.lef $(foreach corner,ss tt ff,$(HANDOFF_TILE)/query_tile_$(corner).lib) \
    $(foreach mode,func shift,$(HANDOFF_TILE)/query_tile.$(mode).sdc)
HANDOFF_TOP_TEXT := $(HANDOFF_TOP)/alfalfa_knn.lef $(foreach corner,ss tt ff,$(HANDOFF_TOP)/alfalfa_knn_$(corner).lib) \
    $(foreach mode,func shift,$(HANDOFF_TOP)/alfalfa_knn.$(mode).sdc) $(HANDOFF_TOP)/alfalfa_knn.pins.rst
HANDOFF_TILE_FILES := $(HANDOFF_TILE_TEXT) $(addprefix $(HANDOFF_TILE)/query_tile.,gds v spef pins.rst) \
    $(addprefix $(HANDOFF_TILE)/query_tile.,scan.tsv scan_order.tsv spares.tsv)
HANDOFF_TOP_FILES := $(HANDOFF_TOP_TEXT) $(addprefix $(HANDOFF_TOP)/alfalfa_knn.,gds v spef) \
    $(addprefix $(HANDOFF_TOP)/alfalfa_knn.,scan.tsv scan_order.tsv spares.tsv) \
    $(if $(AK_RELEASED_CHANGE),$(HANDOFF_TOP)/alfalfa_knn.change.tsv)
HANDOFF_TIMING_FILES := $(HANDOFF_TIMING)/flat_timing.rpt $(foreach corner,ss tt ff,$(HANDOFF_TIMING)/clock_$(corner).tsv)

# Each text view depends on a stamp of its inputs' content and of the text of its header, so it is
# written again when either changes, and never for a date alone. The constraints' header names a
# commit, which changes with no input file.
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_STAMP_FILES := $(foreach view,$(notdir $(HANDOFF_TILE_TEXT) $(HANDOFF_TOP_TEXT)),$(HANDOFF_STAMPS)/$(view))
.SECONDARY: $(HANDOFF_STAMP_FILES)

.PHONY: handoff handoff-query_tile-views handoff-alfalfa_knn-views handoff-timing views
handoff: $(HANDOFF)/manifest.tsv
handoff-query_tile-views: $(HANDOFF_TILE_TEXT)
handoff-alfalfa_knn-views: $(HANDOFF_TOP_TEXT)
handoff-timing: $(HANDOFF_TIMING_FILES)

# abstracts
$(HANDOFF_STAMPS)/query_tile.lef: $(QUERY_TILE_LEF) $(HANDOFF_SCRIPTS) FORCE
	$(call content_stamp,$(QUERY_TILE_LEF))
$(HANDOFF_TILE)/query_tile.lef: $(HANDOFF_STAMPS)/query_tile.lef
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) view --kind lef --source $(QUERY_TILE_LEF) --out $@ $(HANDOFF_FORBID) \
	    --header "query_tile abstract" \
	    --header "Written by make handoff from $(QUERY_TILE_LEF), the abstract of the final layout."

# The top writes its views beside the final database, which stands for all of them here.
$(HANDOFF_STAMPS)/alfalfa_knn.lef: $(AK_RELEASED)/alfalfa_knn.lef $(HANDOFF_SCRIPTS) FORCE
	$(call content_stamp,$(AK_RELEASED))
$(HANDOFF_TOP)/alfalfa_knn.lef: $(HANDOFF_STAMPS)/alfalfa_knn.lef
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) view --kind lef --source $(AK_RELEASED)/alfalfa_knn.lef --out $@ $(HANDOFF_FORBID) \
	    --header "alfalfa_knn abstract" \
	    --header "Written by make handoff from $(AK_RELEASED)/alfalfa_knn.lef, the abstract of the final layout."

# timing views
# The tile's views are those that the top level is signed off with, written with scan_en free so that
# they hold the arcs of both modes.
$(HANDOFF_STAMPS)/query_tile_%.lib: $(AK_TILE_TIMING)/query_tile_%.lib $(HANDOFF_SCRIPTS) FORCE
	$(call content_stamp,$(AK_TILE_TIMING))
$(HANDOFF_TILE)/query_tile_%.lib: $(HANDOFF_STAMPS)/query_tile_%.lib
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) view --kind lib --source $(AK_TILE_TIMING)/query_tile_$*.lib --out $@ $(HANDOFF_FORBID) \
	    --header "query_tile timing view, corner $*" \
	    --header "Written by make handoff from $(AK_TILE_TIMING)/query_tile_$*.lib, which was written from the final layout" \
	    --header "with extracted wires and scan_en free, in a session with only this corner loaded."
$(HANDOFF_STAMPS)/alfalfa_knn_%.lib: $(AK_RELEASED)/alfalfa_knn_%.lib $(HANDOFF_SCRIPTS) FORCE
	$(call content_stamp,$(AK_RELEASED))
$(HANDOFF_TOP)/alfalfa_knn_%.lib: $(HANDOFF_STAMPS)/alfalfa_knn_%.lib
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) view --kind lib --source $(AK_RELEASED)/alfalfa_knn_$*.lib --out $@ $(HANDOFF_FORBID) \
	    --header "alfalfa_knn timing view, corner $*" \
	    --header "Written by make handoff from $(AK_RELEASED)/alfalfa_knn_$*.lib, which was written from the final layout" \
	    --header "with extracted wires and the tiles by their view of this corner, in a session with only this" \
	    --header "corner loaded."

# standalone constraints: $(call handoff_sdc,DESIGN,DATABASE,PARASITICS,SLOW_EXTRA,FAST_EXTRA)
handoff_sdc = mkdir -p $(@D) $(HANDOFF_WORK) && \
    HANDOFF_DB=$(2) HANDOFF_SPEF=$(3) HANDOFF_SDC=constraints/$(1).$*.sdc HANDOFF_OUT=$(HANDOFF_WORK)/$(1).$*.sdc \
    HANDOFF_LIBS_SLOW="$(call handoff_libs,SS) $(4)" HANDOFF_LIBS_FAST="$(call handoff_libs,FF) $(5)" \
    $(PNR_RUN) $(HANDOFF_FLOW)/sdc.tcl $(call logged,$(HANDOFF_WORK)/$(1).$*.sdc.log) && \
    $(HANDOFF_TEXT) view --kind sdc --source $(HANDOFF_WORK)/$(1).$*.sdc --out $@ $(HANDOFF_FORBID) \
    --header "$(1) constraints, mode $*" \
    --header "Written by make handoff ($(HANDOFF_FLOW)/sdc.tcl) after the clock tree. Each port budget counts" \
    --header "from a fixed register clock pin, the one nearest the mean clock arrival at both corners, and the" \
    --header "driving cells name no library, so the file stands alone and serves every corner." \
    --header "source: constraints/$(1).$*.sdc" \
    --header "database: $(2), parasitics $(3)" \
    --header "corners: ss and ff, both loaded to choose the reference pins" \
    --header "commit: $(handoff_commit)"

$(HANDOFF_STAMPS)/query_tile.%.sdc: $(QT)/7_final.odb $(QUERY_TILE_SPEF) constraints/query_tile.%.sdc \
    $(HANDOFF_FLOW)/sdc.tcl $(HANDOFF_SCRIPTS) FORCE
	$(call content_stamp,$(PNR_VERSION) $(handoff_commit))
$(HANDOFF_TILE)/query_tile.%.sdc: $(HANDOFF_STAMPS)/query_tile.%.sdc
	$(call handoff_sdc,query_tile,$(QT)/7_final.odb,$(QUERY_TILE_SPEF))
$(HANDOFF_STAMPS)/alfalfa_knn.%.sdc: $(AK_RELEASED)/alfalfa_knn.odb $(AK_RELEASED)/alfalfa_knn.spef \
    constraints/alfalfa_knn.%.sdc $(AK_TILE_LIB_SLOW) $(AK_TILE_LIB_FAST) $(HANDOFF_FLOW)/sdc.tcl $(HANDOFF_SCRIPTS) FORCE
	$(call content_stamp,$(PNR_VERSION) $(AK_RELEASED) $(handoff_commit))
$(HANDOFF_TOP)/alfalfa_knn.%.sdc: $(HANDOFF_STAMPS)/alfalfa_knn.%.sdc
	$(call handoff_sdc,alfalfa_knn,$(AK_RELEASED)/alfalfa_knn.odb,$(AK_RELEASED)/alfalfa_knn.spef,$(AK_TILE_LIB_SLOW),$(AK_TILE_LIB_FAST))

# pin tables
$(HANDOFF_TILE)/query_tile.pins.rst: $(HANDOFF_STAMPS)/query_tile.lef
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) pins --design query_tile --lef $(QUERY_TILE_LEF) --out $@
$(HANDOFF_TOP)/alfalfa_knn.pins.rst: $(HANDOFF_STAMPS)/alfalfa_knn.lef
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) pins --design alfalfa_knn --lef $(AK_RELEASED)/alfalfa_knn.lef --out $@

# scan chains
$(HANDOFF_TILE)/query_tile.scan.tsv $(HANDOFF_TILE)/query_tile.scan_order.tsv &: $(QUERY_TILE_SCAN_CHAINS) \
    $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) scan --design query_tile --chains $< --summary $(HANDOFF_TILE)/query_tile.scan.tsv \
	    --order $(HANDOFF_TILE)/query_tile.scan_order.tsv
$(HANDOFF_TOP)/alfalfa_knn.scan.tsv $(HANDOFF_TOP)/alfalfa_knn.scan_order.tsv &: $(AK_RELEASED_CHAINS) \
    $(AK_TILE_SCAN_CHAINS) $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) scan --design alfalfa_knn --chains $< --tile-chains $(AK_TILE_SCAN_CHAINS) \
	    --summary $(HANDOFF_TOP)/alfalfa_knn.scan.tsv --order $(HANDOFF_TOP)/alfalfa_knn.scan_order.tsv

# spare cells
$(HANDOFF_TILE)/query_tile.spares.tsv: $(QUERY_TILE_DEF) $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) spares --design query_tile --def $< --out $@
$(HANDOFF_TOP)/alfalfa_knn.spares.tsv: $(AK_RELEASED)/alfalfa_knn.def $(AK_RELEASED_CHANGE) $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) spares --design alfalfa_knn --def $< --out $@ \
	    $(if $(AK_RELEASED_CHANGE),--change $(AK_RELEASED_CHANGE) --use "$(AK_RELEASED_USE)")

# change list of a metal-only release: used spares, nets routed again, layers touched
$(HANDOFF_TOP)/alfalfa_knn.change.tsv: $(AK_RELEASED)/alfalfa_knn.def $(AK_RELEASED_CHANGE) $(AK_RELEASED_BASE) \
    $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(HANDOFF_TEXT) change --design alfalfa_knn --report $(AK_RELEASED_CHANGE) --def $< --base $(AK_RELEASED_BASE) \
	    --use "$(AK_RELEASED_USE)" --out $@

# layout, netlists and parasitics
$(addprefix $(HANDOFF_TILE)/query_tile.,gds v spef): $(HANDOFF_TILE)/%: $(QUERY_TILE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TOP)/alfalfa_knn.gds: $(AK_RELEASED)/alfalfa_knn.gds
	@mkdir -p $(@D)
	cp $< $@
$(addprefix $(HANDOFF_TOP)/alfalfa_knn.,v spef): $(HANDOFF_TOP)/%: $(AK_RELEASED)/alfalfa_knn.odb
	@mkdir -p $(@D)
	cp $(AK_RELEASED)/$* $@

# flat timing of both levels, on the package's netlists and parasitics
# Each level's one SPEF serves both corners, since the kit has one set of extraction rules. The check
# gets every file by its own variable, and the files are also linked into folders laid out as sign-off's
# (layout/final.v, parasitics/SS.spef and FF.spef), so that its default paths point to them as well.
HANDOFF_FLAT := $(HANDOFF_WORK)/flat_inputs
HANDOFF_CHECKS := $(HANDOFF_WORK)/checks
handoff_flat_level = mkdir -p $(HANDOFF_FLAT)/$(1)/layout $(HANDOFF_FLAT)/$(1)/parasitics && \
    ln -sfn $(abspath $(2)) $(HANDOFF_FLAT)/$(1)/layout/final.v && \
    ln -sfn $(abspath $(3)) $(HANDOFF_FLAT)/$(1)/parasitics/SS.spef && \
    ln -sfn $(abspath $(3)) $(HANDOFF_FLAT)/$(1)/parasitics/FF.spef
$(HANDOFF_TIMING)/flat_timing.rpt: $(HANDOFF_TOP)/alfalfa_knn.v $(HANDOFF_TOP)/alfalfa_knn.spef \
    $(HANDOFF_TILE)/query_tile.v $(HANDOFF_TILE)/query_tile.spef checks/flat_timing.tcl checks/flat_timing.py \
    checks/clock_skew.py $(ALFALFA_KNN_FUNC_SDC) $(ALFALFA_KNN_SHIFT_SDC) $(HANDOFF_FLOW)/handoff.mk
	rm -rf $(HANDOFF_FLAT) $(HANDOFF_CHECKS) $(HANDOFF_TIMING)/flat
	$(call handoff_flat_level,alfalfa_knn,$(HANDOFF_TOP)/alfalfa_knn.v,$(HANDOFF_TOP)/alfalfa_knn.spef)
	$(call handoff_flat_level,query_tile,$(HANDOFF_TILE)/query_tile.v,$(HANDOFF_TILE)/query_tile.spef)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k CHECKS=$(HANDOFF_CHECKS) \
	    CHECKS_TOP_OUT=$(HANDOFF_FLAT)/alfalfa_knn CHECKS_TILE_OUT=$(HANDOFF_FLAT)/query_tile \
	    CHECKS_TOP_NETLIST=$(HANDOFF_TOP)/alfalfa_knn.v CHECKS_TILE_NETLIST=$(HANDOFF_TILE)/query_tile.v \
	    CHECKS_TOP_SPEF_SLOW=$(HANDOFF_TOP)/alfalfa_knn.spef CHECKS_TOP_SPEF_FAST=$(HANDOFF_TOP)/alfalfa_knn.spef \
	    CHECKS_TILE_SPEF_SLOW=$(HANDOFF_TILE)/query_tile.spef CHECKS_TILE_SPEF_FAST=$(HANDOFF_TILE)/query_tile.spef \
	    check-flat-timing check-clock-skew || touch $(HANDOFF_CHECKS)/failed
	for session in $(HANDOFF_CHECKS)/flat/*/; do \
	    mkdir -p $(HANDOFF_TIMING)/flat/$$(basename $$session); \
	    cp $$session/*.rpt $$session/figures.tsv $(HANDOFF_TIMING)/flat/$$(basename $$session)/; \
	done
	cp $(HANDOFF_CHECKS)/flat/clock_skew.rpt $(HANDOFF_TIMING)/clock_skew.rpt
	cp $(HANDOFF_CHECKS)/flat/flat_timing.rpt $@
	@! test -e $(HANDOFF_CHECKS)/failed || { echo "handoff: flat timing failed, see $(HANDOFF_TIMING)"; exit 1; }

# clock insertion at each corner, both levels flat, read with the package's own constraints
$(HANDOFF_TIMING)/clock_%.tsv: $(HANDOFF_TOP)/alfalfa_knn.v $(HANDOFF_TOP)/alfalfa_knn.spef \
    $(HANDOFF_TILE)/query_tile.v $(HANDOFF_TILE)/query_tile.spef $(HANDOFF_TOP)/alfalfa_knn.func.sdc \
    $(HANDOFF_FLOW)/clock.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_CORNER=$* HANDOFF_THREADS=$(THREADS) HANDOFF_LIBS="$(call handoff_libs,$(call handoff_kit_corner,$*))" \
	    HANDOFF_TOP_NETLIST=$(HANDOFF_TOP)/alfalfa_knn.v HANDOFF_TILE_NETLIST=$(HANDOFF_TILE)/query_tile.v \
	    HANDOFF_TOP_SPEF=$(HANDOFF_TOP)/alfalfa_knn.spef HANDOFF_TILE_SPEF=$(HANDOFF_TILE)/query_tile.spef \
	    HANDOFF_SDC=$(HANDOFF_TOP)/alfalfa_knn.func.sdc HANDOFF_OUT=$@ \
	    $(PNR_RUN) $(HANDOFF_FLOW)/clock.tcl $(call logged,$(HANDOFF_WORK)/clock_$*.log)
	head -n 3 $@

# manifest, rewritten on every call since the state of the checkout can change without any file
$(HANDOFF)/manifest.tsv: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_TIMING_FILES) FORCE
	$(HANDOFF_TEXT) manifest --folder $(HANDOFF) --out $@
	head -n 3 $@

# committed copies of the text views
# The constraints' header names the sources' newest commit, so the sources are committed first and the
# views after them, in a commit of their own.
views: $(HANDOFF_TILE_TEXT) $(HANDOFF_TOP_TEXT)
	mkdir -p views/query_tile views/alfalfa_knn
	cp $(HANDOFF_TILE_TEXT) views/query_tile/
	cp $(HANDOFF_TOP_TEXT) views/alfalfa_knn/
