MODEL_DIR := build/model
RUMUR := rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --value-type int16_t
MODEL_CC := gcc -O2 -mcx16
MODEL_TIME_LIMIT := 900

MODELS := tfb_pages tfb_arbiter

# Each fault is one line of the model replaced, and must make the named property fail.
FAULT_pageless_takes_page := tfb_pages|assert port.fill = 0 "page-less descriptor behind a partial page";|if port.has_prefetch & port.page_count < PAGE_ENTRIES then port.pages[port.page_count].page := port.prefetch; port.pages[port.page_count].words := 0; port.page_count := port.page_count + 1; port.open_pages := port.open_pages + 1; allocate(l); end;|error(s) found
FAULT_rollback_keeps_pages := tfb_pages|release(ports[l].pages[ports[l].page_count - 1].page);|free[0] := free[0];|every page has exactly one owner
FAULT_no_lag_bound := tfb_pages|if found & lag_ok(orbit) then|if found then|timeframe out of orbit order
FAULT_double_allocation := tfb_arbiter|            free[p] := false;|            free[p] := free[p];|every page has exactly one owner
FAULTS := pageless_takes_page rollback_keeps_pages no_lag_bound double_allocation

.PHONY: model model-faults model-python

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODELS))) model-python

model-python:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

$(MODEL_DIR)/%.pass: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	echo "$* took $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -A2 "State Space Explored" $(MODEL_DIR)/$*.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -A2 "error trace for" $(MODEL_DIR)/$*.log; echo "$* FAILED"; exit 1; fi
	@touch $@

# FAULT VARIANTS, each expected to fail

model-faults: $(addprefix $(MODEL_DIR)/fault_,$(addsuffix .expected,$(FAULTS)))

$(MODEL_DIR)/fault_%.expected: model/murphi/tfb_pages.m model/murphi/tfb_arbiter.m
	@mkdir -p $(MODEL_DIR)
	@model=$$(echo '$(FAULT_$*)' | cut -d'|' -f1); \
	old=$$(echo '$(FAULT_$*)' | cut -d'|' -f2); \
	new=$$(echo '$(FAULT_$*)' | cut -d'|' -f3); \
	expect=$$(echo '$(FAULT_$*)' | cut -d'|' -f4); \
	python3 -c 'import sys; text = open(sys.argv[1]).read(); assert text.count(sys.argv[2]) == 1, "fault line not found"; open(sys.argv[4], "w").write(text.replace(sys.argv[2], sys.argv[3]))' \
	  model/murphi/$$model.m "$$old" "$$new" $(MODEL_DIR)/fault_$*.m || exit 1; \
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/fault_$*.c $(MODEL_DIR)/fault_$*.m || exit 1; \
	$(MODEL_CC) -o $(MODEL_DIR)/fault_$* $(MODEL_DIR)/fault_$*.c -lpthread || exit 1; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/fault_$* > $(MODEL_DIR)/fault_$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ] || [ $$status -eq 0 ] || ! grep -q "$$expect" $(MODEL_DIR)/fault_$*.log; then \
	  echo "fault $* was not caught (exit $$status)"; exit 1; fi; \
	echo "fault $* caught: $$(grep -A2 'error trace for' $(MODEL_DIR)/fault_$*.log | sed -n 3p)"
	@touch $@
