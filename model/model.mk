# ============================================================================
# model.mk  Reference model self-test and testbench vectors
# ============================================================================

MODEL_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_PYTHON ?= python3
MODEL_CASES  ?= $(MODEL_DIR)/../tests/cases

.PHONY: model
model:
	$(MODEL_PYTHON) $(MODEL_DIR)/test_model.py
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_CASES)
