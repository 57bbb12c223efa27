# ============================================================================
# mutants_sram.mk  Stand-in proofs of the SRAM read enable mutants
# ============================================================================

SRAM_STANDIN_OUT     ?= build/checks/mutants_sram
SRAM_STANDIN_TIMEOUT ?= 1200
SRAM_STANDIN_ENGINE  := --frontend slang --engine "smtbmc z3" --depth 8
SRAM_STANDIN_MODEL   := checks/standin/standin_sram_model.sv checks/standin/standin_reset.sv
SRAM_HISTORY_PART    := rtl/stage/sic_stage_sequencer.sv rtl/stage/sic_stage_spread.sv \
                        rtl/stage/sic_stage_regen.sv rtl/stage/sic_stage_east.sv rtl/common/sic_sram_256x32.sv
SRAM_BUFFER_PART     := rtl/stage/sic_stage_sequencer.sv rtl/stage/sic_stage_input.sv \
                        rtl/stage/sic_stage_despread.sv rtl/stage/sic_stage_east.sv rtl/common/sic_sram_512x64.sv

# $(1) case, $(2) SRAM wrapper, $(3) harness top, $(4) sources of the part
sram_standin = $(PYTHON) checks/mutant_standin.py --patch tests/cases/bench_mutants/$(1).patch --module $(2) \
               --harness checks/standin/$(3).sv --top $(3) --sources $(4) $(SRAM_STANDIN_MODEL) \
               --out $(SRAM_STANDIN_OUT)/$(1) --timeout $(SRAM_STANDIN_TIMEOUT) $(SRAM_STANDIN_ENGINE)

# ----------------------------------------------------------------------------
# Survivors 17 (u_hist) and 22 (u_ib), A_REN held high
# ----------------------------------------------------------------------------
.PHONY: check-mutants-standin-sram
check-mutants-standin-sram: check-mutants-standin-sram-lemma
	@mkdir -p $(SRAM_STANDIN_OUT); failed=""; \
	$(call sram_standin,history_read_high,sic_sram_256x32,standin_history,$(SRAM_HISTORY_PART)) || failed="$$failed history_read_high"; \
	$(call sram_standin,buffer_read_high,sic_sram_512x64,standin_buffer,$(SRAM_BUFFER_PART)) || failed="$$failed buffer_read_high"; \
	if [ -n "$$failed" ]; then echo "check-mutants-standin-sram: failed:$$failed"; exit 1; fi; \
	echo "check-mutants-standin-sram: both stand-ins and the product lemma proved"

# ----------------------------------------------------------------------------
# A_REN of u_hist held low, caught by the testbench, where the proof must fail
# ----------------------------------------------------------------------------
.PHONY: check-mutants-standin-sram-negative
check-mutants-standin-sram-negative: check-mutants-standin-sram-lemma-negative
	mkdir -p $(SRAM_STANDIN_OUT)
	! $(call sram_standin,history_read_low,sic_sram_256x32,standin_history,$(SRAM_HISTORY_PART)) \
	  > $(SRAM_STANDIN_OUT)/history_read_low.log 2>&1
	grep -q 'STANDIN-FAULT proof ended FAIL' $(SRAM_STANDIN_OUT)/history_read_low.log
	grep -q 'STANDIN-FAULT assertion failed: standin_history: state_equal' $(SRAM_STANDIN_OUT)/history_read_low.log
	test -s $(SRAM_STANDIN_OUT)/history_read_low/standin/engine_0/trace.vcd
	@echo "failed as expected: history_read_low: a counterexample on the read data of a fetch"

# ----------------------------------------------------------------------------
# Product lemma of standin_buffer, two despreading copies from a free state
# ----------------------------------------------------------------------------

# The job reads and prepares the design as mutant_standin.py does, so the
# lemma holds for the model that the buffer proof assumes it on. A bounded
# run to depth 2 is complete here because only factors_equal has an initial
# value and the claim spans one clock edge.
SRAM_LEMMA_OUT := $(SRAM_STANDIN_OUT)/despread_lemma

.PHONY: check-mutants-standin-sram-lemma
check-mutants-standin-sram-lemma:
	rm -rf $(SRAM_LEMMA_OUT)
	mkdir -p $(SRAM_LEMMA_OUT)
	printf '%s\n' '[options]' 'mode bmc' 'depth 2' 'aigsmt z3' 'timeout $(SRAM_STANDIN_TIMEOUT)' '' \
	  '[engines]' 'smtbmc z3' '' \
	  '[script]' 'read_slang --top standin_despread_lemma sic_stage_despread.sv standin_despread_lemma.sv' \
	  'prep -top standin_despread_lemma' 'chtype -set $$shift t:$$shiftx' 'setundef -zero' '' \
	  '[files]' $(CURDIR)/rtl/stage/sic_stage_despread.sv $(CURDIR)/checks/standin/standin_despread_lemma.sv \
	  > $(SRAM_LEMMA_OUT)/lemma.sby
	cd $(SRAM_LEMMA_OUT) && sby -f lemma.sby > lemma.log 2>&1 || { tail -n 20 lemma.log; exit 1; }
	grep -q 'Checking assertions in step 1' $(SRAM_LEMMA_OUT)/lemma.log
	grep -q 'DONE (PASS, rc=0)' $(SRAM_LEMMA_OUT)/lemma.log
	@echo "check-mutants-standin-sram-lemma: products equal one cycle after equal factors, from any state"

# ----------------------------------------------------------------------------
# One product of copy b adds its own old bit 0, where the lemma must fail
# ----------------------------------------------------------------------------

.PHONY: check-mutants-standin-sram-lemma-negative
check-mutants-standin-sram-lemma-negative:
	mkdir -p $(SRAM_STANDIN_OUT)
	! $(PYTHON) checks/mutant_standin.py --patch tests/cases/bench_mutants/despread_product_feedback.patch \
	  --module sic_stage_despread --harness checks/standin/standin_despread_lemma.sv \
	  --top standin_despread_lemma_negative --sources rtl/stage/sic_stage_despread.sv \
	  --out $(SRAM_STANDIN_OUT)/despread_product_feedback --timeout $(SRAM_STANDIN_TIMEOUT) \
	  --frontend slang --engine "smtbmc z3" --depth 2 > $(SRAM_STANDIN_OUT)/despread_product_feedback.log 2>&1
	grep -q 'STANDIN-FAULT proof ended FAIL' $(SRAM_STANDIN_OUT)/despread_product_feedback.log
	grep -q 'STANDIN-FAULT assertion failed: standin_despread_lemma_negative: u_lemma.products_equal' \
	  $(SRAM_STANDIN_OUT)/despread_product_feedback.log
	test -s $(SRAM_STANDIN_OUT)/despread_product_feedback/standin/engine_0/trace.vcd
	@echo "failed as expected: despread_product_feedback: a counterexample on the products"
