# Four-state reset checks of the RTL

# Each variant is its own simulation from X: both resets together, rst_n alone during register traffic, and
# hresetn alone while the streams are offered.
RESET_VARIANTS := both main fabric

# four-state reset simulation of the RTL
# $(call run_reset,FOLDER,FILES,VARIANT)
RESET_CLK_PERIOD_PS ?= 938
run_reset = $(SIM_RUN) $(2) checks/reset_x_tb.sv --top reset_x_tb --seed 1 +variant=$(3) \
    +clk_period_ps=$(RESET_CLK_PERIOD_PS) > $(1)/$(3).log 2>&1
reset_line = { grep -h '^four-state reset' $(1)/$(2).log || echo "four-state reset, $(2): no result"; \
    grep -h -m 1 -A 1 '^ERROR' $(1)/$(2).log || true; echo "(see $(1)/$(2).log)"; } | tr -s ' \n' ' '

check-reset:
	@rm -rf $(CHECKS)/reset
	@mkdir -p $(CHECKS)/reset
	@failed=""; \
	for variant in $(RESET_VARIANTS); do \
	    if $(call run_reset,$(CHECKS)/reset,$(CHECKS_RESET_RTL),$$variant); then \
	        echo "PASS $$($(call reset_line,$(CHECKS)/reset,$$variant))"; \
	    else echo "FAIL $$($(call reset_line,$(CHECKS)/reset,$$variant))"; failed="$$failed $$variant"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL four-state reset: variants$$failed failed"; exit 1; fi

# Every variant must fail on the RTL with list_last's reset taken out.
CHECKS_RESET_CASE := $(CHECKS)/reset_case
check-reset-case:
	@rm -rf $(CHECKS_RESET_CASE)
	@mkdir -p $(CHECKS_RESET_CASE)
	@cp -r rtl tb $(CHECKS_RESET_CASE)/
	@patch -s -p1 -d $(CHECKS_RESET_CASE) < tests/cases/reset_x_list_last.patch
	@missed=""; \
	for variant in $(RESET_VARIANTS); do \
	    if $(call run_reset,$(CHECKS_RESET_CASE),$(addprefix $(CHECKS_RESET_CASE)/,$(CHECKS_RTL)),$$variant); then \
	        echo "FAIL reset case, $$variant: the check passed the RTL without list_last's reset"; missed="$$missed $$variant"; \
	    elif grep -q 'list_last x' $(CHECKS_RESET_CASE)/$$variant.log; then \
	        echo "PASS reset case, $$variant: failed as expected, $$($(call reset_line,$(CHECKS_RESET_CASE),$$variant))"; \
	    else echo "FAIL reset case, $$variant: not the expected failure, see $(CHECKS_RESET_CASE)/$$variant.log"; \
	        missed="$$missed $$variant"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "FAIL reset case: variants$$missed did not fail on list_last"; exit 1; fi
