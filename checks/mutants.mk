# ============================================================================
# mutants.mk  Stand-in proofs of surviving mutants
# ============================================================================

STANDIN_OUT     ?= build/checks/mutants
STANDIN_CASES   := tests/cases/bench_mutants
STANDIN_TIMEOUT ?= 600
STANDIN_SEQ     := rtl/stage/sic_stage_sequencer.sv

# The basecase must reach step 5, where the negative case fails
STANDIN_INDUCTION := --frontend slang --engine "smtbmc z3" --depth 8

# $(1) case, $(2) module, $(3) sources, $(4) harness top, $(5) further options
standin = $(PYTHON) checks/mutant_standin.py --patch $(STANDIN_CASES)/$(1).patch --module $(2) \
          --harness checks/standin/$(4).sv --top $(4) --sources $(3) checks/standin/standin_reset.sv \
          --out $(STANDIN_OUT)/$(1) --timeout $(STANDIN_TIMEOUT) $(5)

# ----------------------------------------------------------------------------
# Survivors that change no port of the top
# ----------------------------------------------------------------------------
.PHONY: check-mutants-standin
check-mutants-standin:
	@failed=""; \
	$(call standin,late_word_21,sic_stage_input,$(STANDIN_SEQ) rtl/stage/sic_stage_input.sv,standin_input) || failed="$$failed late_word_21"; \
	$(call standin,window_last_reset,sic_stage_north,rtl/stage/sic_stage_north.sv,standin_north,$(STANDIN_INDUCTION)) || failed="$$failed window_last_reset"; \
	$(call standin,res_out_valid_reset,sic_stage_east,$(STANDIN_SEQ) rtl/stage/sic_stage_east.sv,standin_east,$(STANDIN_INDUCTION)) || failed="$$failed res_out_valid_reset"; \
	if [ -n "$$failed" ]; then echo "check-mutants-standin: failed:$$failed"; exit 1; fi; \
	echo "check-mutants-standin: every stand-in proved"

# ----------------------------------------------------------------------------
# A mutant that the testbench catches (test=delay_jump), where the proof must fail
# ----------------------------------------------------------------------------
.PHONY: check-mutants-standin-negative
check-mutants-standin-negative:
	mkdir -p $(STANDIN_OUT)
	! $(call standin,regen_window_caught,sic_stage_north,rtl/stage/sic_stage_north.sv,standin_north,$(STANDIN_INDUCTION)) \
	  > $(STANDIN_OUT)/regen_window_caught.log 2>&1
	grep -q 'STANDIN-FAULT proof ended FAIL' $(STANDIN_OUT)/regen_window_caught.log
	grep -q 'STANDIN-FAULT assertion failed: standin_north: port_equal' $(STANDIN_OUT)/regen_window_caught.log
	@echo "failed as expected: regen_window_caught: a counterexample at the ports"
