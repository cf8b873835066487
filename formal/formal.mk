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

.PHONY: formal formal-handshake formal-handshake-case formal-mutants formal-mutants-case formal-admission-case \
    formal-bus-error-case formal-admission-none-case
formal: formal-handshake formal-handshake-case formal-mutants formal-mutants-case formal-admission-case \
    formal-bus-error-case formal-admission-none-case

# configuration handshake: unbounded proof, bounded check at 300 steps, and covers that show captures across
# a reset of either domain and with every hclk level four steps long
formal-handshake:
	@rm -rf $(FORMAL)/handshake
	@mkdir -p $(FORMAL)/handshake
	@status=0; \
	for task in prove bmc cover; do \
	    $(call run_sby,formal/handshake.sby,$$task,$(FORMAL)/handshake/$$task) || status=1; \
	done; exit $$status

# The proof must fail on the register block whose holding register loads at every commit (hold_on_commit),
# on one that starts a send while it sees the clk domain in reset and keeps the request open through it
# (resend_in_reset), and with a minimum rst_n of 8 clk cycles (main_reset_short). The second sends the set
# committed before a commit made during rst_n. In the third, with hclk levels of four half clk periods, the
# request opened just before rst_n is withdrawn only after the clk side has left an 8-cycle reset, so the clk
# side captures a request from before its reset. Each case runs on its own patched copy of the sources.
FORMAL_HANDSHAKE_CASE := $(FORMAL)/handshake_case
FORMAL_HANDSHAKE_CASES := hold_on_commit resend_in_reset main_reset_short
formal-handshake-case:
	@rm -rf $(FORMAL_HANDSHAKE_CASE)
	@mkdir -p $(FORMAL_HANDSHAKE_CASE)
	@status=0; \
	for case in $(FORMAL_HANDSHAKE_CASES); do \
	    sources=$(abspath $(FORMAL_HANDSHAKE_CASE))/$$case; \
	    mkdir -p $$sources && cp -r rtl formal $$sources/ && \
	        patch -s -p1 -d $$sources < tests/cases/handshake_$$case.patch || \
	        { echo "FAIL handshake case, $$case: the patch no longer applies to the sources"; status=1; continue; }; \
	    for task in prove bmc; do \
	        (cd $$sources/formal && timeout $(FORMAL_TIMEOUT_S) $(SBY) -f handshake.sby $$task -d $$sources/$$task) \
	            > $$sources/$$task.log 2>&1 || true; \
	        if grep -q 'DONE (FAIL' $$sources/$$task.log && grep -q 'failed assertion' $$sources/$$task.log; then \
	            echo "PASS handshake case, $$case, $$task: failed as expected, $$(grep -h -m 1 'failed assertion' $$sources/$$task.log | sed 's/.* at //')"; \
	        else echo "FAIL handshake case, $$case, $$task: the proof did not fail (see $$sources/$$task.log)"; \
	            status=1; fi; \
	    done; \
	done; exit $$status

# Equivalent mutants. Each proof runs on a copy of the sources with the mutated modules written beside the
# proof files: the sorter with entry 15's reset term taken out of its clock-gate enable, the tile with
# the LIST term of its drain busy or drain command enable stuck at 1, and a lane whose distance pipeline
# has the admission's beyond-the-limit term at 0 (admission_limit) or admits every candidate
# (admission_every). The register slave's BUS_ERROR mutants follow: a clear that wins over a set in the same
# cycle (bus_error_clear), the set taken on the second ERROR cycle (bus_error_second) or from hresp
# (bus_error_hresp), and no reset of the bit while error_first is high (bus_error_reset). The last is a lane
# whose sorter never holds back a candidate for a full ball-query list (admission_none).
FORMAL_MUTANT_PROOFS := window_idle ball_tail entry_reset drain_busy drain_command admission_limit admission_every \
    bus_error_clear bus_error_second bus_error_hresp bus_error_reset admission_none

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
    [ "$$(diff rtl/knn_lane.sv $(1)/formal/mutants/knn_lane_admit.sv | grep -c '^>')" = 2 ] && \
    sed -e 's/^module knn_ahb_regs$$/module knn_ahb_regs_mutant/' \
        -e 's/^    end else if (error_first) begin$$/    end else if (error_first \&\& !(write_status \&\& hwdata[4])) begin/' \
        rtl/knn_ahb_regs.sv > $(1)/formal/mutants/knn_ahb_regs_clear.sv && \
    sed -e 's/^module knn_ahb_regs$$/module knn_ahb_regs_mutant/' \
        -e 's/^    end else if (error_first) begin$$/    end else if (error_second) begin/' \
        rtl/knn_ahb_regs.sv > $(1)/formal/mutants/knn_ahb_regs_second.sv && \
    sed -e 's/^module knn_ahb_regs$$/module knn_ahb_regs_mutant/' \
        -e 's/^    end else if (error_first) begin$$/    end else if (hresp) begin/' \
        rtl/knn_ahb_regs.sv > $(1)/formal/mutants/knn_ahb_regs_hresp.sv && \
    sed -e 's/^module knn_ahb_regs$$/module knn_ahb_regs_mutant/' \
        -e '/^    if (!hresetn) begin$$/{N;s/^    if (!hresetn) begin\n      bus_error <= 1'"'"'b0;$$/    if (!hresetn \&\& !error_first) begin\n      bus_error <= 1'"'"'b0;/}' \
        rtl/knn_ahb_regs.sv > $(1)/formal/mutants/knn_ahb_regs_reset.sv && \
    [ "$$(diff rtl/knn_ahb_regs.sv $(1)/formal/mutants/knn_ahb_regs_clear.sv | grep -c '^>')" = 2 ] && \
    [ "$$(diff rtl/knn_ahb_regs.sv $(1)/formal/mutants/knn_ahb_regs_second.sv | grep -c '^>')" = 2 ] && \
    [ "$$(diff rtl/knn_ahb_regs.sv $(1)/formal/mutants/knn_ahb_regs_hresp.sv | grep -c '^>')" = 2 ] && \
    [ "$$(diff rtl/knn_ahb_regs.sv $(1)/formal/mutants/knn_ahb_regs_reset.sv | grep -c '^>')" = 2 ] && \
    sed -e 's/^module knn_sorter$$/module knn_sorter_none/' \
        -e 's/^  assign admit_none = (mode == MODE_BALL) & ~below_k;$$/  assign admit_none = (mode == MODE_BALL) \& 1'"'"'b0;/' \
        rtl/knn_sorter.sv > $(1)/formal/mutants/knn_sorter_none.sv && \
    sed -e 's/^module knn_lane$$/module knn_lane_admit/' \
        -e 's/^  knn_sorter u_sorter ($$/  knn_sorter_none u_sorter (/' \
        rtl/knn_lane.sv > $(1)/formal/mutants/knn_lane_none.sv && \
    [ "$$(diff rtl/knn_sorter.sv $(1)/formal/mutants/knn_sorter_none.sv | grep -c '^>')" = 2 ] && \
    [ "$$(diff rtl/knn_lane.sv $(1)/formal/mutants/knn_lane_none.sv | grep -c '^>')" = 2 ]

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

# The BUS_ERROR proofs must fail where the rule or the logic that they rest on is taken away: the reset
# proof with the minimum length of hresetn cut to one edge, and the second-cycle proof on a slave that takes
# an address phase in the first ERROR cycle. Each case has its own copy of the sources.
FORMAL_BUS_ERROR_CASE := $(FORMAL)/bus_error_case
formal-bus-error-case:
	@mkdir -p $(FORMAL_BUS_ERROR_CASE)
	@$(call formal_mutant_sources,$(FORMAL_BUS_ERROR_CASE)/reset_src) && \
	    $(call formal_mutant_sources,$(FORMAL_BUS_ERROR_CASE)/second_src) || \
	    { echo "FAIL bus error case: a mutation no longer applies to the RTL"; exit 1; }
	@sed -i 's/ -G RESET_MIN=8$$/ -G RESET_MIN=1/' $(FORMAL_BUS_ERROR_CASE)/reset_src/formal/mutants/bus_error_reset.sby
	@sed -i 's/^  assign access = hsel && hready && htrans\[1\] && !error_first;$$/  assign access = hsel \&\& hready \&\& htrans[1];/' \
	    $(FORMAL_BUS_ERROR_CASE)/second_src/rtl/knn_ahb_regs.sv \
	    $(FORMAL_BUS_ERROR_CASE)/second_src/formal/mutants/knn_ahb_regs_second.sv
	@grep -q 'RESET_MIN=1$$' $(FORMAL_BUS_ERROR_CASE)/reset_src/formal/mutants/bus_error_reset.sby && \
	    grep -q -x '  assign access = hsel && hready && htrans\[1\];' $(FORMAL_BUS_ERROR_CASE)/second_src/rtl/knn_ahb_regs.sv && \
	    grep -q -x '  assign access = hsel && hready && htrans\[1\];' \
	        $(FORMAL_BUS_ERROR_CASE)/second_src/formal/mutants/knn_ahb_regs_second.sv || \
	    { echo "FAIL bus error case: the case no longer applies to the sources"; exit 1; }
	@status=0; \
	for proof in reset second; do \
	    folder=$(FORMAL_BUS_ERROR_CASE)/$$proof; \
	    (cd $(FORMAL_BUS_ERROR_CASE)/$${proof}_src/formal/mutants && timeout $(FORMAL_TIMEOUT_S) $(SBY) -f bus_error_$$proof.sby \
	        -d $(abspath $(FORMAL_BUS_ERROR_CASE))/$$proof) > $$folder.log 2>&1 || true; \
	    if grep -q 'DONE (FAIL' $$folder.log && grep -q 'failed assertion' $$folder.log; then \
	        echo "PASS bus error case, $$proof: failed as expected, $$(grep -h -m 1 'failed assertion' $$folder.log | sed 's/.* at //')"; \
	    else echo "FAIL bus error case, $$proof: the proof did not fail (see $$folder.log)"; status=1; fi; \
	done; exit $$status

# The proof of the sorter without its full-list hold-back must fail when that term is stuck at 1 instead,
# which holds back every ball-query candidate after the clear. The bounded part needs 16 steps to reach it.
FORMAL_ADMISSION_NONE_CASE := $(FORMAL)/admission_none_case
formal-admission-none-case:
	@mkdir -p $(FORMAL)
	@$(call formal_mutant_sources,$(FORMAL_ADMISSION_NONE_CASE)) || { echo "FAIL admission none case: a mutation no longer applies to the RTL"; exit 1; }
	@sed -i -e 's/^  assign admit_none = (mode == MODE_BALL) & 1'"'"'b0;$$/  assign admit_none = (mode == MODE_BALL) \& 1'"'"'b1;/' \
	    $(FORMAL_ADMISSION_NONE_CASE)/formal/mutants/knn_sorter_none.sv
	@sed -i -e 's/^depth 6$$/depth 16/' $(FORMAL_ADMISSION_NONE_CASE)/formal/mutants/admission_none.sby
	@grep -q -x '  assign admit_none = (mode == MODE_BALL) & 1'"'"'b1;' $(FORMAL_ADMISSION_NONE_CASE)/formal/mutants/knn_sorter_none.sv && \
	    grep -q -x 'depth 16' $(FORMAL_ADMISSION_NONE_CASE)/formal/mutants/admission_none.sby || \
	    { echo "FAIL admission none case: the case no longer applies to the sources"; exit 1; }
	@folder=$(FORMAL_ADMISSION_NONE_CASE)/admission_none; \
	(cd $(FORMAL_ADMISSION_NONE_CASE)/formal/mutants && timeout $(FORMAL_TIMEOUT_S) $(SBY) -f admission_none.sby \
	    -d $(abspath $(FORMAL_ADMISSION_NONE_CASE))/admission_none) > $$folder.log 2>&1 || true; \
	if grep -q 'DONE (FAIL' $$folder.log && grep -q 'failed assertion' $$folder.log; then \
	    echo "PASS admission none case: failed as expected, $$(grep -h -m 1 'failed assertion' $$folder.log | sed 's/.* at //')"; \
	else echo "FAIL admission none case: the proof did not fail on the term stuck at 1 (see $$folder.log)"; exit 1; fi
