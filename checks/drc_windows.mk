# DRC windows of the metal revision

# Sign-off's DRC checks a draw of the top's windows. Every window that the revision's wiring crosses
# must be in a draw that passed on the revision's own layout: the whole sign-off run's, or one of the
# extra draws that make drc-draw-SEED writes.
DRC_WINDOWS_START ?= $(AK_RELEASED_BASE)
DRC_WINDOWS_FINAL ?= $(AK_RELEASED)/alfalfa_knn.def
DRC_WINDOWS_GDS ?= $(AK_RELEASED)/alfalfa_knn.gds
DRC_WINDOWS_DRAWS ?= $(BUILD)/drc_draws
# Extra draws that a revision needs, chosen by the windows that the check reports unchecked (release
# 1.3 needed seeds 1, 4 and 6 for its clock branch)
DRC_WINDOWS_SEEDS ?=
DRC_WINDOWS_FOLDERS ?= $(CHECKS_TOP_OUT)/drc $(foreach seed,$(DRC_WINDOWS_SEEDS),$(DRC_WINDOWS_DRAWS)/seed$(seed)/drc)
DRC_WINDOWS_LEF ?= $(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(QUERY_TILE_LEF)
DRC_WINDOWS_LAYER_MAP ?= $(KIT)/KLayout/asap7.lyt
DRC_WINDOWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(call run_drc_windows,START,FOLDERS,REPORT)
run_drc_windows = $(DRC_WINDOWS_PYTHON) checks/drc_windows.py --start $(1) --final $(DRC_WINDOWS_FINAL) \
    --gds $(DRC_WINDOWS_GDS) --lef $(DRC_WINDOWS_LEF) --layer-map $(DRC_WINDOWS_LAYER_MAP) \
    --jobs $(CHECKS_THREADS) $(2) > $(3) 2>&1

.PHONY: check-drc-windows check-drc-windows-case
check-drc-windows: $(foreach seed,$(DRC_WINDOWS_SEEDS),$(DRC_WINDOWS_DRAWS)/seed$(seed)/report.json)
	@mkdir -p $(CHECKS)
	@$(call run_drc_windows,$(DRC_WINDOWS_START),$(DRC_WINDOWS_FOLDERS),$(CHECKS)/drc_windows.rpt) \
	    && status=0 || status=$$?; tail -n 1 $(CHECKS)/drc_windows.rpt; exit $$status

# another draw of the revision's top DRC, for example make drc-draw-5
# A draw's folder stands as long as it exists: the check itself holds each folder to the SHA-256 of the
# layout that it checked.
drc-draw-%: $(DRC_WINDOWS_DRAWS)/seed%/report.json ;
$(DRC_WINDOWS_DRAWS)/seed%/report.json:
	mkdir -p $(DRC_WINDOWS_DRAWS)
	signoff run signoff/alfalfa_knn_metal.toml --only drc --seed $* -j $(CHECKS_THREADS) $(METAL_SIGNOFF_VARS) \
	    --out $(DRC_WINDOWS_DRAWS)/seed$* > $(DRC_WINDOWS_DRAWS)/seed$*.log 2>&1 || true
	tail -n 1 $(DRC_WINDOWS_DRAWS)/seed$*.log
	test -r $@

# The case's start layout is the revision's plus one net, an M4 wire across the whole die at y = 150 um,
# so the change crosses all 37 windows of a row, and no draw holds a whole row. The case folder is
# given as a draw too, and must be found unreadable. Every line of the case's expected file must be in
# the report.
DRC_WINDOWS_CASE := $(CHECKS)/drc_windows_case
DRC_WINDOWS_CASE_IN := tests/cases/drc_window_unchecked
check-drc-windows-case:
	@rm -rf $(DRC_WINDOWS_CASE)
	@mkdir -p $(DRC_WINDOWS_CASE)
	@awk 'FNR == NR { probe = probe $$0 "\n"; next } $$1 == "NETS" && $$3 == ";" { print "NETS", $$2 + 1, ";"; \
	    printf "%s", probe; next } { print }' $(DRC_WINDOWS_CASE_IN)/probe_net.def $(DRC_WINDOWS_FINAL) \
	    > $(DRC_WINDOWS_CASE)/start.def
	@report=$(DRC_WINDOWS_CASE)/drc_windows.rpt; \
	if $(call run_drc_windows,$(DRC_WINDOWS_CASE)/start.def,$(CHECKS_TOP_OUT)/drc $(DRC_WINDOWS_CASE_IN),$$report); \
	then echo "FAIL drc windows case: the check passed a change across a whole row of windows"; exit 1; fi; \
	missing=$$(while IFS= read -r line; do grep -q -F -- "$$line" $$report || echo "$$line"; done \
	    < $(DRC_WINDOWS_CASE_IN)/expected); \
	if [ -z "$$missing" ]; then \
	    echo "PASS drc windows case: failed as expected, every line of $(DRC_WINDOWS_CASE_IN)/expected found"; \
	else echo "FAIL drc windows case: not the expected failure, no '$$(echo "$$missing" | head -n 1)' in $$report"; \
	    exit 1; fi
