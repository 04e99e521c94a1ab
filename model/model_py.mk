# REFERENCE MODEL
PYTHON ?= python3
BUILD ?= build
MODEL_CASES := secded_kat.hex address_kat.hex route_kat.hex

.PHONY: model-test cases

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/test_mlu_model.py

# Regenerated into the build folder and compared, so a stale committed file fails.
# Update with: $(PYTHON) model/gen_cases.py
cases:
	rm -rf $(BUILD)/model/cases
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py $(BUILD)/model/cases
	@for name in $(MODEL_CASES); do \
	  diff -u tests/cases/$$name $(BUILD)/model/cases/$$name || { echo "tests/cases/$$name is stale, run $(PYTHON) model/gen_cases.py"; exit 1; }; \
	done
