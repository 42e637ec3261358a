PYTHON ?= python3
MODEL_BUILD ?= build/model
CASES_DIR ?= tests/cases
CASE_FILES := patterns.txt sequences.txt analyzer.txt ring_frames.txt

# keep bytecode out of the source tree
MODEL_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: model-test cases cases-check

model-test:
	$(MODEL_PYTHON) -m unittest discover -s model -v

cases:
	$(MODEL_PYTHON) model/gen_cases.py $(CASES_DIR)

cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model/gen_cases.py $(MODEL_BUILD)/cases
	for name in $(CASE_FILES); do \
	  diff -u $(CASES_DIR)/$$name $(MODEL_BUILD)/cases/$$name > $(MODEL_BUILD)/$$name.diff || \
	    { echo "cases-check: $(CASES_DIR)/$$name differs from the model, see $(MODEL_BUILD)/$$name.diff"; exit 1; }; \
	done
	@echo "cases-check: $(words $(CASE_FILES)) files match"
