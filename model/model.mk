# ============================================================================
# model.mk  Reference model self-test and testbench vectors
# ============================================================================

MODEL_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_PYTHON ?= python3
MODEL_CASES  ?= $(MODEL_DIR)/../tests/cases
MODEL_OUT    ?= build/model/cases

# Each case goes to its folder under tests/cases, the function revision's
# cases under revision02
.PHONY: model
model:
	$(MODEL_PYTHON) $(MODEL_DIR)/test_model.py
	rm -rf $(MODEL_OUT) && mkdir -p $(MODEL_OUT)
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_OUT)
	for folder in $(MODEL_OUT)/*; do \
	  name=$$(basename $$folder); target=$(MODEL_CASES)/revision02/$$name; \
	  test -d $(MODEL_CASES)/$$name && target=$(MODEL_CASES)/$$name; \
	  rm -rf $$target && cp -r $$folder $$target || exit 1; \
	done
