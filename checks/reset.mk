# Four-state reset checks of the RTL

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
