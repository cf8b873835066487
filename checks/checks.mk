# Project checks beside sign-off

CHECKS := $(BUILD)/checks
CHECKS_THREADS ?= 4

# Sign-off's out folders of both levels, which hold each level's final netlist, layout, parasitics and report.
CHECKS_TILE_OUT ?= $(BUILD)/signoff/query_tile
CHECKS_TOP_OUT ?= $(BUILD)/signoff/alfalfa_knn
CHECKS_TILE_CTS ?= $(QT)/5_cts.odb
CHECKS_TOP_LAYOUT ?= $(AK)/final/alfalfa_knn.odb
CHECKS_TILE_SCAN_CHAINS ?= $(QUERY_TILE_SCAN_CHAINS)
CHECKS_TOP_SCAN_CHAINS ?= $(AK)/scan_chains.txt

# Both levels place LVT and SLVT cells, flops included, so every library of both flavors is read.
checks_libs = $(sort $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*) \
    $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*))
CHECKS_CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
CHECKS_RTL = $(QUERY_TILE_RTL) $(filter-out $(QUERY_TILE_RTL),$(ALFALFA_KNN_RTL)) $(wildcard tb/models/*.sv)

CHECK_TARGETS := check-flat-timing check-clock-skew check-slvt check-utilization check-gaps check-ir \
    check-reset check-reset-case check-scan-tile check-scan-top check-scan-case
.PHONY: checks $(CHECK_TARGETS)
$(CHECK_TARGETS): override THREADS := $(CHECKS_THREADS)
$(CHECKS)/%: override THREADS := $(CHECKS_THREADS)

# Every check runs, and the call fails if any of them failed.
checks:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(CHECK_TARGETS)

# the verdict line that a check script printed
verdict_of = grep -h -E '^(PASS|FAIL) ' $(1) || echo "FAIL $(2): no verdict, see $(1)"

# flat timing, one session for each mode and corner
CHECKS_SESSIONS := func_slow func_fast shift_slow shift_fast
CHECKS_FLAT := $(CHECKS)/flat
$(CHECKS_FLAT)/%/figures.tsv: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) CHECK_OUT=$(@D) \
	    CHECK_THREADS=$(CHECKS_THREADS) CHECK_SDC=$(if $(findstring func,$*),$(ALFALFA_KNN_FUNC_SDC),$(ALFALFA_KNN_SHIFT_SDC)) \
	    CHECK_LIBS="$(call checks_libs,$(if $(findstring slow,$*),SS,FF))" \
	    CHECK_TOP_NETLIST=$(CHECKS_TOP_OUT)/layout/final.v CHECK_TILE_NETLIST=$(CHECKS_TILE_OUT)/layout/final.v \
	    CHECK_TOP_SPEF=$(CHECKS_TOP_OUT)/parasitics/$(if $(findstring slow,$*),SS,FF).spef \
	    CHECK_TILE_SPEF=$(CHECKS_TILE_OUT)/parasitics/$(if $(findstring slow,$*),SS,FF).spef \
	    $(PNR_RUN) checks/flat_timing.tcl > $(@D)/session.log 2>&1 || tail -n 3 $(@D)/session.log

check-flat-timing: $(foreach session,$(CHECKS_SESSIONS),$(CHECKS_FLAT)/$(session)/figures.tsv)
	@python3 checks/flat_timing.py $(CHECKS_FLAT) > $(CHECKS_FLAT)/flat_timing.rpt \
	    && status=0 || status=$$?; grep -h '^  stall to' $(CHECKS_FLAT)/flat_timing.rpt || true; \
	    tail -n 1 $(CHECKS_FLAT)/flat_timing.rpt; exit $$status

check-clock-skew: $(foreach session,$(CHECKS_SESSIONS),$(CHECKS_FLAT)/$(session)/figures.tsv)
	@python3 checks/clock_skew.py $(CHECKS_FLAT) > $(CHECKS_FLAT)/clock_skew.rpt \
	    && status=0 || status=$$?; tail -n 1 $(CHECKS_FLAT)/clock_skew.rpt; exit $$status

# SLVT share of the final layouts
check-slvt:
	@mkdir -p $(CHECKS)
	@python3 checks/slvt_share.py --tile $(CHECKS_TILE_OUT)/layout/final.def --top $(CHECKS_TOP_OUT)/layout/final.def \
	    --limit 35 > $(CHECKS)/slvt.rpt 2>&1 && status=0 || status=$$?; tail -n 1 $(CHECKS)/slvt.rpt; exit $$status

# tile utilization after the clock tree
check-utilization:
	@mkdir -p $(CHECKS)
	@CHECK_DESIGN=$(CHECKS_TILE_CTS) CHECK_TARGET=58 CHECK_LIMIT=58.5 $(PNR_RUN) checks/tile_utilization.tcl \
	    > $(CHECKS)/utilization.log 2>&1 && status=0 || status=$$?; \
	    $(call verdict_of,$(CHECKS)/utilization.log,tile utilization); exit $$status

# plain gaps between the tiles and around the spine of the final top
check-gaps:
	@rm -rf $(CHECKS)/gaps
	@mkdir -p $(CHECKS)/gaps
	@CHECK_DESIGN=$(CHECKS_TOP_LAYOUT) CHECK_LIMIT=12.0 CHECK_OUT=$(CHECKS)/gaps $(PNR_RUN) checks/top_gaps.tcl \
	    > $(CHECKS)/gaps/gaps.log 2>&1 && status=0 || status=$$?; \
	    $(call verdict_of,$(CHECKS)/gaps/gaps.log,plain gaps); exit $$status

# static IR drop of both levels, from their sign-off reports
check-ir:
	@mkdir -p $(CHECKS)
	@python3 checks/ir_drop_sum.py --tile $(CHECKS_TILE_OUT)/report.json --top $(CHECKS_TOP_OUT)/report.json \
	    --limit 3.0 > $(CHECKS)/ir.rpt 2>&1 && status=0 || status=$$?; tail -n 1 $(CHECKS)/ir.rpt; exit $$status

# four-state reset simulation of the RTL
# $(call run_reset,FOLDER,FILES)
run_reset = $(SIM_RUN) $(2) checks/reset_x_tb.sv --top reset_x_tb --seed 1 > $(1)/reset.log 2>&1
reset_line = { grep -h '^four-state reset:' $(1)/reset.log || echo "four-state reset: no result"; \
    grep -h -m 1 -A 1 '^ERROR' $(1)/reset.log || true; echo "(see $(1)/reset.log)"; } | tr -s ' \n' ' '

check-reset:
	@rm -rf $(CHECKS)/reset
	@mkdir -p $(CHECKS)/reset
	@if $(call run_reset,$(CHECKS)/reset,$(CHECKS_RTL)); then echo "PASS $$($(call reset_line,$(CHECKS)/reset))"; \
	    else echo "FAIL $$($(call reset_line,$(CHECKS)/reset))"; exit 1; fi

# The reset check must fail on the RTL with list_last's reset taken out.
CHECKS_RESET_CASE := $(CHECKS)/reset_case
check-reset-case:
	@rm -rf $(CHECKS_RESET_CASE)
	@mkdir -p $(CHECKS_RESET_CASE)
	@cp -r rtl tb $(CHECKS_RESET_CASE)/
	@patch -s -p1 -d $(CHECKS_RESET_CASE) < tests/cases/reset_x_list_last.patch
	@if $(call run_reset,$(CHECKS_RESET_CASE),$(addprefix $(CHECKS_RESET_CASE)/,$(CHECKS_RTL))); then \
	    echo "FAIL reset case: the check passed the RTL without list_last's reset"; exit 1; \
	elif grep -q 'list_last x' $(CHECKS_RESET_CASE)/reset.log; then \
	    echo "PASS reset case: failed as expected, $$($(call reset_line,$(CHECKS_RESET_CASE)))"; \
	else echo "FAIL reset case: not the expected failure, see $(CHECKS_RESET_CASE)/reset.log"; exit 1; fi

# scan shift through every chain of the final netlists, with cell models made from the kit's
$(CHECKS_CELL_MODELS): checks/cell_models.py
	@python3 checks/cell_models.py $(KIT)/verilog/stdcell $@

# $(call run_scan,FOLDER,CHAINS,TOP,NETLISTS)
run_scan = python3 checks/scan_bench.py --netlist $(firstword $(4)) --top $(3) --chains $(2) --output $(1)/scan_tb.sv \
    --tile-chains $(CHECKS_TILE_SCAN_CHAINS) \
    > $(1)/scan.log 2>&1 && $(SIM_RUN) $(CHECKS_CELL_MODELS) $(4) $(1)/scan_tb.sv --top scan_tb --seed 1 >> $(1)/scan.log 2>&1
scan_line = { grep -h -E '^scan (shift|bench):' $(1)/scan.log | tail -n 1 || echo "scan shift: no result"; \
    echo "(see $(1)/scan.log)"; } | paste -s -d ' ' -

check-scan-tile: $(CHECKS_CELL_MODELS)
	@rm -rf $(CHECKS)/scan_tile
	@mkdir -p $(CHECKS)/scan_tile
	@if $(call run_scan,$(CHECKS)/scan_tile,$(CHECKS_TILE_SCAN_CHAINS),query_tile,$(CHECKS_TILE_OUT)/layout/final.v); \
	    then echo "PASS tile $$($(call scan_line,$(CHECKS)/scan_tile))"; \
	    else echo "FAIL tile $$($(call scan_line,$(CHECKS)/scan_tile))"; exit 1; fi

check-scan-top: $(CHECKS_CELL_MODELS)
	@rm -rf $(CHECKS)/scan_top
	@mkdir -p $(CHECKS)/scan_top
	@if $(call run_scan,$(CHECKS)/scan_top,$(CHECKS_TOP_SCAN_CHAINS),alfalfa_knn,$(CHECKS_TOP_OUT)/layout/final.v \
	    $(CHECKS_TILE_OUT)/layout/final.v); \
	    then echo "PASS top $$($(call scan_line,$(CHECKS)/scan_top))"; \
	    else echo "FAIL top $$($(call scan_line,$(CHECKS)/scan_top))"; exit 1; fi

# The tile's shift check must fail on a chain file with its first and third flops swapped.
CHECKS_SCAN_CASE := $(CHECKS)/scan_case
check-scan-case: $(CHECKS_CELL_MODELS)
	@rm -rf $(CHECKS_SCAN_CASE)
	@mkdir -p $(CHECKS_SCAN_CASE)
	@test -r $(CHECKS_TILE_SCAN_CHAINS) || { echo "FAIL scan case: cannot read $(CHECKS_TILE_SCAN_CHAINS)"; exit 1; }
	@awk 'NR == FNR { line[FNR] = $$0; next } FNR == 2 { print line[4]; next } FNR == 4 { print line[2]; next } { print }' \
	    $(CHECKS_TILE_SCAN_CHAINS) $(CHECKS_TILE_SCAN_CHAINS) > $(CHECKS_SCAN_CASE)/swapped_chains.txt
	@if $(call run_scan,$(CHECKS_SCAN_CASE),$(CHECKS_SCAN_CASE)/swapped_chains.txt,query_tile,$(CHECKS_TILE_OUT)/layout/final.v); then \
	    echo "FAIL scan case: the check passed a chain file with two flops swapped"; exit 1; \
	elif grep -q -E 'and [1-9][0-9]* of [0-9]+ flop states differ' $(CHECKS_SCAN_CASE)/scan.log; then \
	    echo "PASS scan case: failed as expected, $$($(call scan_line,$(CHECKS_SCAN_CASE)))"; \
	else echo "FAIL scan case: not the expected failure, see $(CHECKS_SCAN_CASE)/scan.log"; exit 1; fi

# Within make signoff the checks read what the sign-off runs have just written.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
checks $(CHECK_TARGETS) $(foreach session,$(CHECKS_SESSIONS),$(CHECKS_FLAT)/$(session)/figures.tsv): \
    | signoff-query_tile signoff-alfalfa_knn
endif
signoff: checks
