# ============================================================================
# fill_bound.mk  Timing of both levels with fill as ground wires
# ============================================================================

FILL_BOUND_OUT      := build/checks/fill_bound
FILL_BOUND_NEGATIVE := build/checks/fill_bound_negative

# Every setup and hold slack of the table, per mode and corner, must be
# positive, and the table must hold all six runs.
fill_bound_judge = awk 'NR > 1 {runs++; if ($$3 < 0 || $$4 < 0) {bad++; print "FILL-BOUND-FAULT " $$1 " " $$2 ": setup " $$3 ", hold " $$4}} \
  END {if (runs != 6) {print "FILL-BOUND-FAULT " runs + 0 " runs in $(1), 6 expected"; exit 1} exit bad > 0}' $(1)

.PHONY: check-fill-bound check-fill-bound-negative
check-fill-bound:
	@mkdir -p $(FILL_BOUND_OUT)
	@status=0; for level in sic_stage monowai_sic; do \
	  $(MAKE) --no-print-directory LEVEL=$$level fill-timing > $(FILL_BOUND_OUT)/$$level.log 2>&1 \
	    || { tail -5 $(FILL_BOUND_OUT)/$$level.log; status=1; continue; }; \
	  echo "$$level, fill as ground wires:"; cat build/$$level/fill_timing.txt; \
	  $(call fill_bound_judge,build/$$level/fill_timing.txt) || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "fill bound: every slack positive"; else echo "fill bound: failed"; exit 1; fi

# A layout without fill gives no bound, and a negative slack fails.
check-fill-bound-negative:
	rm -rf $(FILL_BOUND_NEGATIVE) && mkdir -p $(FILL_BOUND_NEGATIVE)
	! $(MAKE) --no-print-directory LEVEL=sic_stage extract-fill-case EXTRACT_CASE_DEF=build/sic_stage/6_route.def \
	  EXTRACT_CASE_DIR=$(FILL_BOUND_NEGATIVE)/no_fill > $(FILL_BOUND_NEGATIVE)/no_fill.log 2>&1
	grep -q 'FILL-FAULT no fill in the layout' $(FILL_BOUND_NEGATIVE)/no_fill/extract.log
	@echo "failed as expected (no fill): FILL-FAULT no fill in the layout"
	! $(call fill_bound_judge,tests/cases/fill/negative_hold.txt) > $(FILL_BOUND_NEGATIVE)/negative_hold.log
	grep -q 'FILL-BOUND-FAULT shift slow' $(FILL_BOUND_NEGATIVE)/negative_hold.log
	@echo "failed as expected (negative hold): FILL-BOUND-FAULT shift slow"

.PHONY: extract-fill-case
extract-fill-case:
	@mkdir -p $(EXTRACT_CASE_DIR)
	$(call extract,$(EXTRACT_CASE_DEF),$(EXTRACT_CASE_DIR),$(EXTRACT_CASE_DIR)/extract.log,ground)
