# Formal proofs of the RTL

FORMAL := $(BUILD)/formal
FORMAL_TIMEOUT_S ?= 600
SBY ?= sby

# One task of a proof, in its own folder, cut off after FORMAL_TIMEOUT_S. Only a finished run that
# reports PASS passes; a time-out, an error or an undecided engine fails like a counterexample.
# $(call run_sby,SBY_FILE,TASK,FOLDER)
run_sby = (cd $(dir $(1)) && timeout $(FORMAL_TIMEOUT_S) $(SBY) -f $(notdir $(1)) $(2) -d $(abspath $(3))) \
    > $(3).log 2>&1 || true; \
    if grep -q 'DONE (PASS' $(3).log; then echo "PASS $(notdir $(3)): $$(grep -h 'summary: engine_0\|summary: successful' $(3).log | tail -n 1 | sed 's/.*summary: //')"; \
    else echo "FAIL $(notdir $(3)): $$(grep -h -m 1 'DONE (\|failed assertion' $(3).log | sed 's/.*summary: *//' || true) (see $(3).log)"; false; fi

.PHONY: formal formal-handshake formal-handshake-case formal-mutants formal-mutants-case
formal: formal-handshake formal-handshake-case formal-mutants formal-mutants-case

# configuration handshake: unbounded proof, bounded check at 300 steps, and covers that show both reach
# captures across a reset of either domain
formal-handshake:
	@rm -rf $(FORMAL)/handshake
	@mkdir -p $(FORMAL)/handshake
	@status=0; \
	for task in prove bmc cover; do \
	    $(call run_sby,formal/handshake.sby,$$task,$(FORMAL)/handshake/$$task) || status=1; \
	done; exit $$status

# The proof must fail on the register block whose holding register loads at every commit.
FORMAL_HANDSHAKE_CASE := $(FORMAL)/handshake_case
formal-handshake-case:
	@rm -rf $(FORMAL_HANDSHAKE_CASE)
	@mkdir -p $(FORMAL_HANDSHAKE_CASE)
	@cp -r rtl formal $(FORMAL_HANDSHAKE_CASE)/
	@patch -s -p1 -d $(FORMAL_HANDSHAKE_CASE) < tests/cases/handshake_hold_on_commit.patch
	@status=0; \
	for task in prove bmc; do \
	    folder=$(FORMAL_HANDSHAKE_CASE)/$$task; \
	    (cd $(FORMAL_HANDSHAKE_CASE)/formal && timeout $(FORMAL_TIMEOUT_S) $(SBY) -f handshake.sby $$task \
	        -d $(abspath $(FORMAL_HANDSHAKE_CASE))/$$task) > $$folder.log 2>&1 || true; \
	    if grep -q 'DONE (FAIL' $$folder.log && grep -q 'failed assertion' $$folder.log; then \
	        echo "PASS handshake case, $$task: failed as expected, $$(grep -h -m 1 'failed assertion' $$folder.log | sed 's/.* at //')"; \
	    else echo "FAIL handshake case, $$task: the proof did not fail on the holding register loaded at a commit (see $$folder.log)"; \
	        status=1; fi; \
	done; exit $$status

# Equivalent mutants. Each proof runs on a copy of the sources with the mutated modules written beside the
# proof files: the sorter with entry 15's reset term taken out of its clock-gate enable, and the tile with
# the LIST term of its drain busy or drain command enable stuck at 1.
FORMAL_MUTANT_PROOFS := window_idle ball_tail entry_reset drain_busy drain_command

# $(call formal_mutant_sources,FOLDER)
formal_mutant_sources = rm -rf $(1) && mkdir -p $(1)/tb && cp -r rtl formal $(1)/ && cp -r tb/models $(1)/tb/ && \
    sed -e 's/^module knn_sorter$$/module knn_sorter_mutant/' \
        -e 's/\.enable(reset | (~stall & (clear | (insert & ~ahead\[e\])))),/.enable((e == 15 ? 1'"'"'b0 : reset) | (~stall \& (clear | (insert \& ~ahead[e])))),/' \
        rtl/knn_sorter.sv > $(1)/formal/mutants/knn_sorter_mutant.sv && \
    sed -e 's/^module query_tile$$/module query_tile_busy/' \
        -e 's/^  assign drain_busy = (drain_out_kind == KIND_COUNT) | (drain_out_kind == KIND_LIST);/  assign drain_busy = (drain_out_kind == KIND_COUNT) | 1'"'"'b1;/' \
        rtl/query_tile.sv > $(1)/formal/mutants/query_tile_busy.sv && \
    sed -e 's/^module query_tile$$/module query_tile_command/' \
        -e 's/^  assign drain_command = (drain_in_kind == KIND_COUNT) | (drain_in_kind == KIND_LIST);/  assign drain_command = (drain_in_kind == KIND_COUNT) | 1'"'"'b1;/' \
        rtl/query_tile.sv > $(1)/formal/mutants/query_tile_command.sv && \
    ! cmp -s rtl/knn_sorter.sv $(1)/formal/mutants/knn_sorter_mutant.sv && \
    [ "$$(diff rtl/knn_sorter.sv $(1)/formal/mutants/knn_sorter_mutant.sv | grep -c '^>')" = 2 ] && \
    [ "$$(diff rtl/query_tile.sv $(1)/formal/mutants/query_tile_busy.sv | grep -c '^>')" = 2 ] && \
    [ "$$(diff rtl/query_tile.sv $(1)/formal/mutants/query_tile_command.sv | grep -c '^>')" = 2 ]

# The proofs run four at a time.
formal-mutants:
	@mkdir -p $(FORMAL)
	@$(call formal_mutant_sources,$(FORMAL)/mutants_src) || { echo "FAIL mutant proofs: a mutation no longer applies to the RTL"; exit 1; }
	@rm -rf $(FORMAL)/mutants
	@mkdir -p $(FORMAL)/mutants
	@for proof in $(FORMAL_MUTANT_PROOFS); do \
	    { $(call run_sby,$(FORMAL)/mutants_src/formal/mutants/$$proof.sby,,$(FORMAL)/mutants/$$proof); } \
	        > $(FORMAL)/mutants/$$proof.verdict 2>&1 & \
	    while [ "$$(jobs -rp | wc -l)" -ge 4 ]; do sleep 1; done; \
	done; wait
	@status=0; for proof in $(FORMAL_MUTANT_PROOFS); do \
	    echo "$$proof: $$(cat $(FORMAL)/mutants/$$proof.verdict 2>/dev/null || echo 'FAIL no result')"; \
	    grep -q '^PASS' $(FORMAL)/mutants/$$proof.verdict 2>/dev/null || status=1; \
	done; exit $$status

# The drain proof must fail when the far tile's drain command term is stuck at 1, which the loop-back shows.
FORMAL_MUTANTS_CASE := $(FORMAL)/mutants_case
formal-mutants-case:
	@mkdir -p $(FORMAL)
	@$(call formal_mutant_sources,$(FORMAL_MUTANTS_CASE)) || { echo "FAIL mutant case: a mutation no longer applies to the RTL"; exit 1; }
	@patch -s -p1 -d $(FORMAL_MUTANTS_CASE) < tests/cases/drain_far_command.patch
	@folder=$(FORMAL_MUTANTS_CASE)/drain_busy; \
	(cd $(FORMAL_MUTANTS_CASE)/formal/mutants && timeout $(FORMAL_TIMEOUT_S) $(SBY) -f drain_busy.sby \
	    -d $(abspath $(FORMAL_MUTANTS_CASE))/drain_busy) > $$folder.log 2>&1 || true; \
	if grep -q 'DONE (FAIL' $$folder.log && grep -q 'failed assertion' $$folder.log; then \
	    echo "PASS mutant case: failed as expected, $$(grep -h -m 1 'failed assertion' $$folder.log | sed 's/.* at //')"; \
	else echo "FAIL mutant case: the drain proof did not fail on the far tile's stuck command term (see $$folder.log)"; exit 1; fi
