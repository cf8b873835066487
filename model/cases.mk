# Case files of both sorter depths, written again by the model and compared with the committed folders

CASES_OUT = $(BUILD)/cases
CASES_MODEL := python3 model/knn_model.py

# The released K = 20 cases are written as release 2.0 wrote them. The derivative's K = 16 cases also
# write every k from 17 to 31, which the K register saturates at 16.
.PHONY: cases-check
cases-check:
	@rm -rf $(CASES_OUT)
	@$(CASES_MODEL) generate --k 20 --out $(CASES_OUT)/cases
	@$(CASES_MODEL) generate --k 16 --k-above --out $(CASES_OUT)/cases_k16
	@status=0; \
	for folder in cases cases_k16; do \
	    written=$$(cd $(CASES_OUT)/$$folder && ls *.hex); \
	    committed=$$(cd tests/$$folder && ls *.hex); \
	    if [ "$$written" != "$$committed" ]; then \
	        echo "FAIL cases-check: tests/$$folder holds $$(echo $$committed), the model writes $$(echo $$written)"; \
	        status=1; \
	    fi; \
	    for file in $$written; do \
	        if cmp -s $(CASES_OUT)/$$folder/$$file tests/$$folder/$$file; then \
	            echo "PASS cases-check: tests/$$folder/$$file equals the model's"; \
	        else \
	            echo "FAIL cases-check: tests/$$folder/$$file differs from the model's $(CASES_OUT)/$$folder/$$file"; \
	            status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status
