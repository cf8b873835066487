# Formal proofs of the RTL

FORMAL := $(BUILD)/formal
# The longest proofs (drain_command and admission_limit) take 430 to 520 s of one core, and longer when CI
# runs the function checks beside them, so the cut-off leaves them more than twice that.
FORMAL_TIMEOUT_S ?= 1200
SBY ?= sby

# One task of a proof, in its own folder, cut off after FORMAL_TIMEOUT_S. Only a finished run that
# reports PASS passes; a time-out, an error or an undecided engine fails like a counterexample.
# $(call run_sby,SBY_FILE,TASK,FOLDER)
run_sby = (cd $(dir $(1)) && timeout $(FORMAL_TIMEOUT_S) $(SBY) -f $(notdir $(1)) $(2) -d $(abspath $(3))) \
    > $(3).log 2>&1 || true; \
    if grep -q 'DONE (PASS' $(3).log; then echo "PASS $(notdir $(3)): $$(grep -h 'summary: engine_0\|summary: successful' $(3).log | tail -n 1 | sed 's/.*summary: //')"; \
    else echo "FAIL $(notdir $(3)): $$(grep -h -m 1 'DONE (\|failed assertion' $(3).log | sed 's/.*summary: *//' || true) (see $(3).log)"; false; fi

.PHONY: formal formal-handshake formal-handshake-case formal-mutants formal-mutants-case formal-admission-case
formal: formal-handshake formal-handshake-case formal-mutants formal-mutants-case formal-admission-case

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
# proof files: the sorter with entry 15's reset term taken out of its clock-gate enable, the tile with
# the LIST term of its drain busy or drain command enable stuck at 1, and a lane whose distance pipeline
# has the admission's beyond-the-limit term at 0 (admission_limit) or admits every candidate
# (admission_every).
FORMAL_MUTANT_PROOFS := window_idle ball_tail entry_reset drain_busy drain_command admission_limit admission_every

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
    sed -e 's/^module knn_distance$$/module knn_distance_admit/' \
        -e 's/^  assign beyond_limit = coarse_sum > admit_limit\[DIST_W-1:COARSE_LSB\];/  assign beyond_limit = 1'"'"'b0;/' \
        rtl/knn_distance.sv > $(1)/formal/mutants/knn_distance_limit.sv && \
    sed -e 's/^module knn_distance$$/module knn_distance_admit/' \
        -e 's/^  assign admit = admit_any | (~admit_none & ~beyond_limit);/  assign admit = 1'"'"'b1;/' \
        rtl/knn_distance.sv > $(1)/formal/mutants/knn_distance_every.sv && \
    sed -e 's/^module knn_lane$$/module knn_lane_admit/' \
        -e 's/^  knn_distance u_distance ($$/  knn_distance_admit u_distance (/' \
        rtl/knn_lane.sv > $(1)/formal/mutants/knn_lane_admit.sv && \
    ! cmp -s rtl/knn_sorter.sv $(1)/formal/mutants/knn_sorter_mutant.sv && \
    [ "$$(diff rtl/knn_sorter.sv $(1)/formal/mutants/knn_sorter_mutant.sv | grep -c '^>')" = 2 ] && \
    [ "$$(diff rtl/query_tile.sv $(1)/formal/mutants/query_tile_busy.sv | grep -c '^>')" = 2 ] && \
    [ "$$(diff rtl/query_tile.sv $(1)/formal/mutants/query_tile_command.sv | grep -c '^>')" = 2 ] && \
    [ "$$(diff rtl/knn_distance.sv $(1)/formal/mutants/knn_distance_limit.sv | grep -c '^>')" = 2 ] && \
    [ "$$(diff rtl/knn_distance.sv $(1)/formal/mutants/knn_distance_every.sv | grep -c '^>')" = 2 ] && \
    [ "$$(diff rtl/knn_lane.sv $(1)/formal/mutants/knn_lane_admit.sv | grep -c '^>')" = 2 ]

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

# Both admission proofs must fail on a lane whose admission holds back a candidate with a coarse sum equal
# to the limit's top bits, which the sorter may still take.
FORMAL_ADMISSION_CASE := $(FORMAL)/admission_case
formal-admission-case:
	@mkdir -p $(FORMAL)
	@$(call formal_mutant_sources,$(FORMAL_ADMISSION_CASE)) || { echo "FAIL admission case: a mutation no longer applies to the RTL"; exit 1; }
	@patch -s -p1 -d $(FORMAL_ADMISSION_CASE) < tests/cases/admission_off_by_one.patch
	@status=0; \
	for proof in admission_limit admission_every; do \
	    folder=$(FORMAL_ADMISSION_CASE)/$$proof; \
	    (cd $(FORMAL_ADMISSION_CASE)/formal/mutants && timeout $(FORMAL_TIMEOUT_S) $(SBY) -f $$proof.sby \
	        -d $(abspath $(FORMAL_ADMISSION_CASE))/$$proof) > $$folder.log 2>&1 || true; \
	    if grep -q 'DONE (FAIL' $$folder.log && grep -q 'failed assertion' $$folder.log; then \
	        echo "PASS admission case, $$proof: failed as expected, $$(grep -h -m 1 'failed assertion' $$folder.log | sed 's/.* at //')"; \
	    else echo "FAIL admission case, $$proof: the proof did not fail on the admission that is off by one (see $$folder.log)"; \
	        status=1; fi; \
	done; exit $$status
