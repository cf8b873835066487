# Formal proofs of the K = 16 build

# Mutant survivors of the K = 16 draw. Three are the mutants that release 2.0's proofs answer at K = 20
# (admission_limit, drain_busy and drain_command), which run again here on the K = 16 build. The fourth is
# the sorter's entry 15 without the reset term of its clock-gate enable, as in the K = 20 proof
# entry_reset. At K = 16 it is the last entry, which also drives the admission outputs, so its proof
# entry_last takes two whole lanes. It rests on the rule that a lane takes no query between its reset and
# its first clear, which ball_tail proves for the tile, so ball_tail runs again too. Every proof runs on a
# copy of the sources, with the mutated modules written beside the proof files and KNN_K set to 16.
FORMAL_K16 = $(FORMAL)/k16
FORMAL_K16_PROOFS := k16/entry_last mutants/ball_tail mutants/admission_limit mutants/drain_busy mutants/drain_command

# $(call formal_k16_sources,FOLDER)
formal_k16_sources = $(call formal_mutant_sources,$(1)) && \
    sed -e 's/^module knn_lane$$/module knn_lane_entry/' \
        -e 's/^  knn_sorter u_sorter ($$/  knn_sorter_mutant u_sorter (/' \
        rtl/knn_lane.sv > $(1)/formal/k16/knn_lane_entry.sv && \
    cp $(1)/formal/mutants/knn_sorter_mutant.sv $(1)/formal/k16/ && \
    [ "$$(diff rtl/knn_lane.sv $(1)/formal/k16/knn_lane_entry.sv | grep -c '^>')" = 2 ] && \
    sed -i -e 's/^read_slang knn_pkg.sv /read_slang -D KNN_K=16 knn_pkg.sv /' $(1)/formal/mutants/*.sby && \
    [ "$$(grep -l '^read_slang -D KNN_K=16 knn_pkg.sv ' $(patsubst %,$(1)/formal/%.sby,$(FORMAL_K16_PROOFS)) | wc -l)" = $(words $(FORMAL_K16_PROOFS)) ]

.PHONY: formal-k16 formal-k16-case
formal-k16:
	@mkdir -p $(FORMAL_K16)
	@$(call formal_k16_sources,$(FORMAL_K16)/src) || { echo "FAIL K = 16 proofs: a mutation no longer applies to the RTL"; exit 1; }
	@$(foreach proof,$(FORMAL_K16_PROOFS),{ $(call run_sby,$(FORMAL_K16)/src/formal/$(proof).sby,,$(FORMAL_K16)/$(notdir $(proof))); } \
	    > $(FORMAL_K16)/$(notdir $(proof)).verdict 2>&1 & \
	    while [ "$$(jobs -rp | wc -l)" -ge 4 ]; do sleep 1; done; ) wait
	@status=0; for name in $(notdir $(FORMAL_K16_PROOFS)); do \
	    echo "$$name at K = 16: $$(cat $(FORMAL_K16)/$$name.verdict 2>/dev/null || echo 'FAIL no result')"; \
	    grep -q '^PASS' $(FORMAL_K16)/$$name.verdict 2>/dev/null || status=1; \
	done; exit $$status

# The lists must differ when a query may reach the lane before the first clear after a reset, because the
# last entry's stale contents then hold back candidates in the mutated lane. The case checks the outputs
# alone, without the invariants, in a bounded run of 20 steps (10 clock cycles).
formal-k16-case:
	@mkdir -p $(FORMAL_K16)
	@$(call formal_k16_sources,$(FORMAL_K16)/case_src) || { echo "FAIL K = 16 case: a mutation no longer applies to the RTL"; exit 1; }
	@sed -i -e '/^    if (fresh) assume (bcast_kind != KIND_QUERY);$$/d' $(FORMAL_K16)/case_src/formal/k16/entry_last.sv
	@sed -i -e 's/^mode prove$$/mode bmc/' -e 's/^depth 6$$/depth 20/' -e 's/^read_slang -D KNN_K=16 /read_slang -D KNN_K=16 -D OUTPUTS_ONLY /' \
	    $(FORMAL_K16)/case_src/formal/k16/entry_last.sby
	@! grep -q 'assume (bcast_kind != KIND_QUERY)' $(FORMAL_K16)/case_src/formal/k16/entry_last.sv && \
	    grep -q -x 'mode bmc' $(FORMAL_K16)/case_src/formal/k16/entry_last.sby && \
	    grep -q -x 'depth 20' $(FORMAL_K16)/case_src/formal/k16/entry_last.sby && \
	    grep -q '^read_slang -D KNN_K=16 -D OUTPUTS_ONLY ' $(FORMAL_K16)/case_src/formal/k16/entry_last.sby || \
	    { echo "FAIL K = 16 case: the case no longer applies to the sources"; exit 1; }
	@folder=$(FORMAL_K16)/entry_last_case; \
	(cd $(FORMAL_K16)/case_src/formal/k16 && timeout $(FORMAL_TIMEOUT_S) $(SBY) -f entry_last.sby \
	    -d $(abspath $(FORMAL_K16))/entry_last_case) > $$folder.log 2>&1 || true; \
	if grep -q 'DONE (FAIL' $$folder.log && grep -q 'failed assertion' $$folder.log; then \
	    echo "PASS K = 16 case: failed as expected, $$(grep -h -m 1 'failed assertion' $$folder.log | sed 's/.* at //')"; \
	else echo "FAIL K = 16 case: the lists did not differ with a query before the first clear (see $$folder.log)"; exit 1; fi
