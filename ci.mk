# ============================================================================
# ci.mk  Checks run on every landing
# ============================================================================

CI_OUT     := build/ci
CI_SIGNOFF := $(CI_OUT)/signoff
CI_CHECK   := $(CI_OUT)/floorplan_check
CHECK_LEFS  = $(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

.PHONY: ci ci-model ci-function ci-equivalence ci-floorplan ci-early ci-reset-crossing ci-side-by-side
ci: ci-model check-unit check-unit-negative ci-side-by-side ci-place ci-equivalence ci-floorplan ci-early
	@echo "ci: every check passed"

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------
ci-model:
	@mkdir -p $(CI_OUT)
	$(PYTHON) model/test_model.py
	rm -rf $(CI_OUT)/cases
	$(PYTHON) model/gen_cases.py --out $(CI_OUT)/cases > $(CI_OUT)/gen_cases.log
	for folder in $(CI_OUT)/cases/*; do \
	  name=$$(basename $$folder); committed=tests/cases/revision02/$$name; \
	  test -d $$committed || committed=tests/cases/$$name; \
	  diff -r $$committed $$folder || exit 1; \
	done
	@echo "vectors: the committed cases equal the generator's output"

# ----------------------------------------------------------------------------
# Reset crossings among the PLL's clocks, and the check once on a bad copy
# ----------------------------------------------------------------------------
ci-reset-crossing: check-reset-crossing check-reset-crossing-negative

# The two reset crossing runs elaborate the whole design on one core each, so
# they go side by side with the function checks of both levels.
ci-side-by-side:
	$(MAKE) --no-print-directory -j3 -Otarget ci-function check-reset-crossing check-reset-crossing-negative

# ----------------------------------------------------------------------------
# Lock, design, testbench and mutants of both levels
# ----------------------------------------------------------------------------
# The two configurations run side by side, each in its own folder, and
# each log is shown whole once all have ended.
CI_FUNCTION_LEVELS := sic_stage monowai_sic

ci-function:
	@mkdir -p $(CI_SIGNOFF); start=$$SECONDS; jobs=""; \
	for level in $(CI_FUNCTION_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)/$${level}_function \
	    > $(CI_SIGNOFF)/$${level}_function.log 2>&1 & jobs="$$jobs $$level:$$!"; \
	done; \
	status=0; for job in $$jobs; do \
	  wait $${job#*:} || status=1; cat $(CI_SIGNOFF)/$${job%%:*}_function.log; \
	done; \
	echo "function checks of $(CI_FUNCTION_LEVELS) in $$((SECONDS - start)) s"; exit $$status

# ----------------------------------------------------------------------------
# Equivalence of the placed partition with the RTL
# ----------------------------------------------------------------------------
# The quick placement stops before the functional netlist is written, so the
# partition is placed once more in full for the proof.
ci-equivalence:
	$(MAKE) LEVEL=sic_stage BUILD=$(CI_OUT)/sic_stage_placed equivalence

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed partition
# ----------------------------------------------------------------------------
# The check must also stop once on a partition with a rotated macro and a
# moved east pin.
ci-floorplan: ci-place
	@mkdir -p $(CI_CHECK)
	$(PYTHON) flow/check_floorplan.py --level sic_stage --def $(CI_BUILD)/4_place.def --settings flow/sic_stage.cfg \
	  --chains $(CI_BUILD)/scan_chains.txt --lef $(CHECK_LEFS)
	sed -e '/- u_est0.u_mem RM_/s/) N ;/) FS ;/' \
	    -e '/^ *- res_out_data\[5\] /,/FIXED/s/FIXED ( \([0-9]*\) \([0-9]*\) )/FIXED ( \1 1000 )/' \
	    $(CI_BUILD)/4_place.def > $(CI_CHECK)/bad.def
	! $(PYTHON) flow/check_floorplan.py --level sic_stage --def $(CI_CHECK)/bad.def --settings flow/sic_stage.cfg \
	  --chains $(CI_BUILD)/scan_chains.txt --lef $(CHECK_LEFS) > $(CI_CHECK)/bad.log 2>&1
	grep -q 'FLOORPLAN-FAULT macro u_est0.u_mem is FS' $(CI_CHECK)/bad.log
	grep -q 'FLOORPLAN-FAULT pin res_in_data\[5\] and its east twin' $(CI_CHECK)/bad.log
	@echo "stopped as expected: a rotated macro and a moved pin"

# ----------------------------------------------------------------------------
# Early sign-off of both levels
# ----------------------------------------------------------------------------
ci-early: ci-place
	signoff run signoff/sic_stage.toml --early $(CI_BUILD)/4_place.def --out $(CI_SIGNOFF)/sic_stage_early
	$(MAKE) LEVEL=monowai_sic synth
	signoff run signoff/monowai_sic.toml --early build/monowai_sic/synth.v --out $(CI_SIGNOFF)/monowai_sic_early
