# Project checks beside sign-off

CHECKS := $(BUILD)/checks$(VARIANT_SUFFIX)
CHECKS_THREADS ?= 4

# Sign-off's out folders of both levels, which hold each level's final netlist, layout, parasitics and report.
CHECKS_TILE_OUT ?= $(BUILD)/signoff/$(QT_NAME)
CHECKS_TOP_OUT ?= $(BUILD)/signoff/$(AK_NAME)
CHECKS_TILE_CTS ?= $(QT)/5_cts.odb

# the views and constraints that the flat timing reads, which another rule can point at other views
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_OUT)/layout/final.v
CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_OUT)/layout/final.v
CHECKS_TOP_SPEF_SLOW ?= $(CHECKS_TOP_OUT)/parasitics/SS.spef
CHECKS_TOP_SPEF_FAST ?= $(CHECKS_TOP_OUT)/parasitics/FF.spef
CHECKS_TILE_SPEF_SLOW ?= $(CHECKS_TILE_OUT)/parasitics/SS.spef
CHECKS_TILE_SPEF_FAST ?= $(CHECKS_TILE_OUT)/parasitics/FF.spef
CHECKS_FUNC_SDC ?= $(ALFALFA_KNN_FUNC_SDC)
CHECKS_SHIFT_SDC ?= $(ALFALFA_KNN_SHIFT_SDC)
CHECKS_TILE_FUNC_SDC ?= $(QUERY_TILE_FUNC_SDC)
CHECKS_TILE_SHIFT_SDC ?= $(QUERY_TILE_SHIFT_SDC)
CHECKS_TOP_LAYOUT ?= $(AK)/final/alfalfa_knn.odb
CHECKS_TILE_SCAN_CHAINS ?= $(QUERY_TILE_SCAN_CHAINS)
CHECKS_TOP_SCAN_CHAINS ?= $(AK)/scan_chains.txt
CHECKS_TOP_TARGETS ?= flow/check/$(AK_NAME).targets

# Both levels place LVT and SLVT cells, flops included, so every library of both flavors is read.
checks_libs = $(sort $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*) \
    $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*))
CHECKS_CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
CHECKS_RTL = $(QUERY_TILE_RTL) $(filter-out $(QUERY_TILE_RTL),$(ALFALFA_KNN_RTL)) $(wildcard tb/models/*.sv)
CHECKS_RESET_RTL ?= $(CHECKS_RTL)

CHECK_TARGETS := check-flat-timing check-clock-skew check-skew-case check-budgets check-budgets-case check-slvt \
    check-utilization check-gaps check-floorplan check-ir check-power check-power-case check-reset check-reset-case \
    check-scan-tile check-scan-top check-scan-case $(if $(VARIANT),,check-drc-windows-case) $(METAL_CHECKS)
# The DRC window check judges a metal change of the released top. Its bad case draws a probe wire across
# the released die (37 windows at its height), so it runs with the released checks alone.
.PHONY: checks $(CHECK_TARGETS)
$(CHECK_TARGETS): override THREADS := $(CHECKS_THREADS)
$(CHECKS)/%: override THREADS := $(CHECKS_THREADS)

# Every check runs, and the call fails if any of them failed.
checks:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(CHECK_TARGETS)

# the verdict line that a check script printed
verdict_of = grep -h -E '^(PASS|FAIL) ' $(1) || echo "FAIL $(2): no verdict, see $(1)"

# flat timing, one session for each mode and corner
# $(call flat_session,FOLDER,MODE,CORNER,EXTRA_SDC)
flat_session = rm -rf $(1) && mkdir -p $(1) && CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_OUT=$(1) \
    CHECK_THREADS=$(CHECKS_THREADS) CHECK_SDC=$(if $(filter func,$(2)),$(CHECKS_FUNC_SDC),$(CHECKS_SHIFT_SDC)) \
    CHECK_EXTRA_SDC=$(4) CHECK_LIBS="$(call checks_libs,$(if $(filter slow,$(3)),SS,FF))" \
    CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECK_TILE_NETLIST=$(CHECKS_TILE_NETLIST) \
    CHECK_TOP_SPEF=$(if $(filter slow,$(3)),$(CHECKS_TOP_SPEF_SLOW),$(CHECKS_TOP_SPEF_FAST)) \
    CHECK_TILE_SPEF=$(if $(filter slow,$(3)),$(CHECKS_TILE_SPEF_SLOW),$(CHECKS_TILE_SPEF_FAST)) \
    $(PNR_RUN) checks/flat_timing.tcl > $(1)/session.log 2>&1 || tail -n 3 $(1)/session.log

CHECKS_SESSIONS := func_slow func_fast shift_slow shift_fast
CHECKS_FLAT := $(CHECKS)/flat
CHECKS_FLAT_FIGURES := $(foreach session,$(CHECKS_SESSIONS),$(CHECKS_FLAT)/$(session)/figures.tsv)
$(CHECKS_FLAT)/%/figures.tsv: FORCE
	@$(call flat_session,$(@D),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

# Besides its verdict the flat check shows the stall to each tile, each hop class in its own mode and the
# reference of the clk inputs against the pad of the top's hold repair. The release 1.4 aims for the worst
# slack across both levels: setup no worse than 1.3's 25.0 ps, hold 10 ps.
# The derivative's goals set hold alone at 10 ps, so its flat setup is held to the specification's
# positive slack: its tile is repaired to 0 ps at 938 ps and gives the rest back for power.
CHECKS_FLAT_SETUP_AIM ?= $(if $(VARIANT),0.0,25.0)
CHECKS_FLAT_HOLD_AIM ?= 10.0
flat_aims = --setup-aim $(CHECKS_FLAT_SETUP_AIM) --hold-aim $(CHECKS_FLAT_HOLD_AIM)
check-flat-timing: $(CHECKS_FLAT_FIGURES)
	@python3 checks/flat_timing.py $(CHECKS_FLAT) $(flat_aims) --clk-input-pad '$(AK_CLK_INPUT_HOLD_PAD)' \
	    > $(CHECKS_FLAT)/flat_timing.rpt && status=0 || status=$$?; \
	    grep -h -E '^  (stall to|class .* tiles, (func|shift): |clk inputs: )' \
	    $(CHECKS_FLAT)/flat_timing.rpt | grep -v 'no path in this mode' || true; \
	    tail -n 1 $(CHECKS_FLAT)/flat_timing.rpt; exit $$status

# The flat check must fail on the figures of a flat run cut down to one hop class, whose tile reference is
# moved 4 ps earlier, 14.0 ps before the spine's, against release 1.4's pad of -12 ps, and on nothing else.
CHECKS_FLAT_PAD_CASE := $(CHECKS)/flat_pad_case
CHECKS_FLAT_PAD_CASE_IN := tests/cases/flat_reference_early
CHECK_TARGETS += check-flat-pad-case
.PHONY: check-flat-pad-case
check-flat-pad-case:
	@mkdir -p $(CHECKS_FLAT_PAD_CASE)
	@report=$(CHECKS_FLAT_PAD_CASE)/flat_timing.rpt; \
	if python3 checks/flat_timing.py $(CHECKS_FLAT_PAD_CASE_IN) --clk-input-pad -12 > $$report 2>&1; then \
	    echo "FAIL flat pad case: the check passed a reference 14.0 ps early against a pad of -12 ps"; exit 1; \
	elif tail -n 1 $$report | cmp -s - $(CHECKS_FLAT_PAD_CASE_IN)/expected; then \
	    echo "PASS flat pad case: failed as expected, $$(tail -n 1 $$report | sed 's/.*misses: //')"; \
	else echo "FAIL flat pad case: not the expected failure, see $$report"; exit 1; fi
ci-checks: check-flat-pad-case

# The release 1.4 aim for the worst case is 80 ps of the 100 ps limit.
CHECKS_SKEW_WORST_CASE_AIM := 80
check-clock-skew: $(CHECKS_FLAT_FIGURES)
	@python3 checks/clock_skew.py $(CHECKS_FLAT) --worst-case-aim $(CHECKS_SKEW_WORST_CASE_AIM) \
	    > $(CHECKS_FLAT)/clock_skew.rpt \
	    && status=0 || status=$$?; tail -n 1 $(CHECKS_FLAT)/clock_skew.rpt; exit $$status

# The skew check must fail on flat sessions whose clock paths are derated by 20% each way, which leaves the
# mean arrivals as they are and widens only the worst case.
CHECKS_SKEW_CASE := $(CHECKS)/skew_case
CHECKS_SKEW_CASE_SDC := tests/cases/skew_clock_derate/clock_derate.sdc
$(CHECKS_SKEW_CASE)/func_%/figures.tsv: FORCE
	@$(call flat_session,$(@D),func,$*,$(CHECKS_SKEW_CASE_SDC))

# It must also fail on committed arrivals with two chain neighbors 11.5 ps apart and the tile clock pins
# 25.4 ps apart, and on nothing else. Its verdict line must be the case's expected line.
CHECKS_SKEW_TARGETS_CASE := $(CHECKS)/skew_targets_case
CHECKS_SKEW_TARGETS_CASE_IN := tests/cases/skew_neighbors_apart
.PHONY: check-skew-targets-case
check-skew-targets-case:
	@mkdir -p $(CHECKS_SKEW_TARGETS_CASE)
	@report=$(CHECKS_SKEW_TARGETS_CASE)/clock_skew.rpt; \
	if python3 checks/clock_skew.py $(CHECKS_SKEW_TARGETS_CASE_IN) --sessions func_slow func_fast > $$report 2>&1; then \
	    echo "FAIL skew targets case: the check passed neighbors 11.5 ps apart"; exit 1; \
	elif tail -n 1 $$report | cmp -s - $(CHECKS_SKEW_TARGETS_CASE_IN)/expected; then \
	    echo "PASS skew targets case: failed as expected, $$(tail -n 1 $$report | sed 's/.*misses: //')"; \
	else echo "FAIL skew targets case: not the expected failure, see $$report"; exit 1; fi

# It must fail on the worst-case aim alone on the arrivals of that case with one register of u_tile_10 8 ps
# later at SS (worst case 86.0 ps), with the tile and neighbor targets out of the way.
CHECKS_SKEW_AIM_CASE_IN := tests/cases/skew_worst_case_wide
.PHONY: check-skew-aim-case
check-skew-aim-case:
	@mkdir -p $(CHECKS_SKEW_TARGETS_CASE)
	@report=$(CHECKS_SKEW_TARGETS_CASE)/clock_skew_aim.rpt; \
	if python3 checks/clock_skew.py $(CHECKS_SKEW_AIM_CASE_IN) --sessions func_slow func_fast \
	    --worst-case-aim $(CHECKS_SKEW_WORST_CASE_AIM) --neighbors-target 100 --tiles-target 100 > $$report 2>&1; then \
	    echo "FAIL skew aim case: the check passed a worst case of 86.0 ps"; exit 1; \
	elif tail -n 1 $$report | cmp -s - $(CHECKS_SKEW_AIM_CASE_IN)/expected; then \
	    echo "PASS skew aim case: failed as expected, $$(tail -n 1 $$report | sed 's/.*misses: //')"; \
	else echo "FAIL skew aim case: not the expected failure, see $$report"; exit 1; fi

# CI runs the targets cases too, since they need no layout.
ci-checks: check-skew-targets-case check-skew-aim-case

check-skew-case: check-skew-targets-case check-skew-aim-case $(CHECKS_SKEW_CASE)/func_slow/figures.tsv $(CHECKS_SKEW_CASE)/func_fast/figures.tsv
	@report=$(CHECKS_SKEW_CASE)/clock_skew.rpt; \
	if python3 checks/clock_skew.py $(CHECKS_SKEW_CASE) --sessions func_slow func_fast > $$report 2>&1; then \
	    echo "FAIL skew case: the check passed clock paths derated by 20%"; exit 1; \
	elif tail -n 1 $$report | grep -q -E 'misses: .*func_(slow|fast) clk worst case' \
	    && ! tail -n 1 $$report | grep -q -E 'func_(slow|fast) clk [0-9.]+ ps'; then \
	    echo "PASS skew case: failed as expected on the worst case, with the mean spread within the limit, $$(tail -n 1 $$report | sed 's/.*misses: //')"; \
	else echo "FAIL skew case: not the expected failure, see $$report"; exit 1; fi

# tile port budgets, against each other and against the flat timing of the top
# Hop allowances from the Alfalfa-KNN plan, section Tile port budgets: 5 ps of channel wire (at most 12 um)
# and 10 ps of clock difference between neighbors for setup, and 10 ps of neighbor clock difference for hold.
CHECKS_HOP_WIRE := 5
CHECKS_HOP_CLOCK_SETUP := 10
CHECKS_HOP_CLOCK_HOLD := 10
# Every hop keeps 5 ps on top of its allowances (release 1.4 aim).
CHECKS_HOP_SPARE := 5

# $(call run_budgets,REPORT,FUNC_SDC,SHIFT_SDC)
run_budgets = python3 checks/port_budgets.py $(CHECKS_FLAT) --func-sdc $(2) --shift-sdc $(3) --wire $(CHECKS_HOP_WIRE) \
    --neighbor-setup $(CHECKS_HOP_CLOCK_SETUP) --neighbor-hold $(CHECKS_HOP_CLOCK_HOLD) --spare $(CHECKS_HOP_SPARE) > $(1) 2>&1

check-budgets: $(CHECKS_FLAT_FIGURES)
	@$(call run_budgets,$(CHECKS_FLAT)/port_budgets.rpt,$(CHECKS_TILE_FUNC_SDC),$(CHECKS_TILE_SHIFT_SDC)) \
	    && status=0 || status=$$?; grep -h -E '^  (PASS|FAIL) ' $(CHECKS_FLAT)/port_budgets.rpt || true; \
	    tail -n 1 $(CHECKS_FLAT)/port_budgets.rpt; exit $$status

# The budget check must fail on tile constraints whose chain budgets leave a hop too little, and on a budget
# line that it cannot read. Every line of the case's expected file must be in the report.
CHECKS_BUDGETS_CASE := $(CHECKS)/budgets_case
CHECKS_BUDGETS_CASE_IN := tests/cases/budgets_short
CHECKS_BUDGETS_CASE_FUNC := $(CHECKS_BUDGETS_CASE_IN)/query_tile.func.sdc
CHECKS_BUDGETS_CASE_SHIFT := $(CHECKS_BUDGETS_CASE_IN)/query_tile.shift.sdc
check-budgets-case: $(CHECKS_FLAT_FIGURES)
	@rm -rf $(CHECKS_BUDGETS_CASE)
	@mkdir -p $(CHECKS_BUDGETS_CASE)
	@report=$(CHECKS_BUDGETS_CASE)/port_budgets.rpt; \
	if $(call run_budgets,$$report,$(CHECKS_BUDGETS_CASE_FUNC),$(CHECKS_BUDGETS_CASE_SHIFT)); then \
	    echo "FAIL budgets case: the check passed budgets that do not add up"; exit 1; fi; \
	missing=$$(while IFS= read -r line; do grep -q -F -- "$$line" $$report || echo "$$line"; done \
	    < $(CHECKS_BUDGETS_CASE_IN)/expected); \
	if [ -z "$$missing" ]; then \
	    echo "PASS budgets case: failed as expected, every line of $(CHECKS_BUDGETS_CASE_IN)/expected found"; \
	else echo "FAIL budgets case: not the expected failure, no '$$(echo "$$missing" | head -n 1)' in $$report"; exit 1; fi

# It must also fail on release 1.3's tile constraints, whose drain hops add up to their allowances exactly and
# so keep no spare.
CHECKS_BUDGETS_SPARE_CASE := $(CHECKS)/budgets_spare_case
CHECKS_BUDGETS_SPARE_CASE_IN := tests/cases/budgets_no_spare
check-budgets-case: check-budgets-spare-case
.PHONY: check-budgets-spare-case
check-budgets-spare-case: $(CHECKS_FLAT_FIGURES)
	@rm -rf $(CHECKS_BUDGETS_SPARE_CASE)
	@mkdir -p $(CHECKS_BUDGETS_SPARE_CASE)
	@report=$(CHECKS_BUDGETS_SPARE_CASE)/port_budgets.rpt; \
	if $(call run_budgets,$$report,$(CHECKS_BUDGETS_SPARE_CASE_IN)/query_tile.func.sdc,$(CHECKS_BUDGETS_SPARE_CASE_IN)/query_tile.shift.sdc); then \
	    echo "FAIL budgets spare case: the check passed drain hops with no spare"; exit 1; fi; \
	if grep -q -F -f $(CHECKS_BUDGETS_SPARE_CASE_IN)/expected $$report; then \
	    echo "PASS budgets spare case: failed as expected, $$(cat $(CHECKS_BUDGETS_SPARE_CASE_IN)/expected)"; \
	else echo "FAIL budgets spare case: not the expected failure, see $$report"; exit 1; fi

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

# floorplan targets on the final top, where the escape must also be free of signal wires
check-floorplan: query_tile-check-final
	@rm -rf $(CHECKS)/floorplan
	@mkdir -p $(CHECKS)/floorplan
	@CHECK_DESIGN=$(CHECKS_TOP_LAYOUT) CHECK_TARGETS=$(CHECKS_TOP_TARGETS) CHECK_CHAINS=$(CHECKS_TOP_SCAN_CHAINS) \
	    $(PNR_RUN) flow/check/floorplan.tcl > $(CHECKS)/floorplan/check.log 2>&1 && status=0 || status=$$?; \
	    passed=$$(grep -c '^PASS ' $(CHECKS)/floorplan/check.log || true); \
	    failed=$$(grep -c '^FAIL ' $(CHECKS)/floorplan/check.log || true); \
	    if [ $$status -eq 0 ] && [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then \
	        echo "PASS final floorplan: $$passed targets held, $$(grep -h '^PASS escape/.*/wires' $(CHECKS)/floorplan/check.log | cut -d' ' -f3-)"; \
	    else echo "FAIL final floorplan: $$failed targets missed, status $$status (see $(CHECKS)/floorplan/check.log)"; exit 1; fi

# static IR drop of both levels, from their sign-off reports
check-ir:
	@mkdir -p $(CHECKS)
	@python3 checks/ir_drop_sum.py --tile $(CHECKS_TILE_OUT)/report.json --top $(CHECKS_TOP_OUT)/report.json \
	    --limit 3.0 > $(CHECKS)/ir.rpt 2>&1 && status=0 || status=$$?; tail -n 1 $(CHECKS)/ir.rpt; exit $$status

# power of each level by unit and class, from the sign-off power reports
# The top reads the tile's ports from its netlist, since the tiles are macros there. A folder of an earlier
# run's tables in CHECKS_POWER_BASE adds the change per unit and class to each report.
CHECKS_POWER := $(CHECKS)/power
CHECKS_POWER_LIMIT := 5
# The derivative compares with release 2.0's tables.
CHECKS_POWER_BASE ?= $(if $(VARIANT),runs/power_2.0,runs/power_1.1)

# $(call run_power,LEVEL,OUT,REPORT,EXTRA)
run_power = python3 checks/power_breakdown.py --level $(1) --instances $(2)/power/instances.tsv \
    --netlist $(2)/layout/final.v --report $(2)/report.json --liberty $(call checks_libs,TT) \
    --limit $(CHECKS_POWER_LIMIT) $(4) > $(3) 2>&1

# $(call power_options,NAME)
power_options = --kinds --table $(CHECKS_POWER)/$(1).tsv $(if $(CHECKS_POWER_BASE),--compare $(CHECKS_POWER_BASE)/$(1).tsv)

check-power:
	@mkdir -p $(CHECKS_POWER)
	@status=0; \
	$(call run_power,tile,$(CHECKS_TILE_OUT),$(CHECKS_POWER)/query_tile.rpt,$(call power_options,query_tile)) \
	    || status=1; $(call verdict_of,$(CHECKS_POWER)/query_tile.rpt,power breakdown query_tile); \
	$(call run_power,top,$(CHECKS_TOP_OUT),$(CHECKS_POWER)/alfalfa_knn.rpt,$(call power_options,alfalfa_knn) \
	    --macro-netlist $(CHECKS_TILE_OUT)/layout/final.v) \
	    || status=1; $(call verdict_of,$(CHECKS_POWER)/alfalfa_knn.rpt,power breakdown alfalfa_knn); \
	exit $$status

# The power check must fail on a small tile whose hottest gate drives nothing and whose spare gate has a name
# that no rule knows. Every line of the case's expected file must be in the report.
CHECKS_POWER_CASE := $(CHECKS)/power_case
CHECKS_POWER_CASE_IN := tests/cases/power_breakdown_unknown
check-power-case:
	@rm -rf $(CHECKS_POWER_CASE)
	@mkdir -p $(CHECKS_POWER_CASE)
	@report=$(CHECKS_POWER_CASE)/power.rpt; \
	if $(call run_power,tile,$(CHECKS_POWER_CASE_IN),$$report); then \
	    echo "FAIL power case: the check passed a tile whose hottest gate drives nothing"; exit 1; fi; \
	missing=$$(while IFS= read -r line; do grep -q -F -- "$$line" $$report || echo "$$line"; done \
	    < $(CHECKS_POWER_CASE_IN)/expected); \
	if [ -z "$$missing" ]; then \
	    echo "PASS power case: failed as expected, every line of $(CHECKS_POWER_CASE_IN)/expected found"; \
	else echo "FAIL power case: not the expected failure, no '$$(echo "$$missing" | head -n 1)' in $$report"; exit 1; fi

include checks/reset.mk
include checks/drc_windows.mk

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

# the same checks under the 1,200 MHz grade: the same layouts, read with that grade's constraints and sign-off
# runs, and aimed at positive setup and the grade's hold aim
CHECKS_1200 := $(BUILD)/checks_1200
.PHONY: checks-1200
checks-1200:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k CHECKS=$(CHECKS_1200) \
	    CHECKS_TILE_OUT=$(BUILD)/signoff/query_tile_1200 CHECKS_TOP_OUT=$(BUILD)/signoff/alfalfa_knn_1200 \
	    CHECKS_FUNC_SDC=$(ALFALFA_KNN_1200_FUNC_SDC) CHECKS_TILE_FUNC_SDC=$(QUERY_TILE_1200_FUNC_SDC) \
	    CHECKS_FLAT_SETUP_AIM=0.0 RESET_CLK_PERIOD_PS=833 $(CHECK_TARGETS)

# Within make signoff the checks read what the sign-off runs have just written.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
checks $(CHECK_TARGETS) $(CHECKS_FLAT_FIGURES) $(CHECKS_SKEW_CASE)/func_slow/figures.tsv \
    $(CHECKS_SKEW_CASE)/func_fast/figures.tsv: | signoff-query_tile $(SIGNOFF_TOP)
checks-1200: | $(SIGNOFF_1200)
endif
signoff: checks $(if $(VARIANT),,checks-1200)
