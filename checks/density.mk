# ============================================================================
# density.mk  Density figures of both levels from their GDS
# ============================================================================

DENSITY_OUT      ?= build/checks
DENSITY_NEGATIVE := build/checks/density_negative
DENSITY_THREADS  := 4
DENSITY_GDS      ?= sic_stage=build/sic_stage/final.gds monowai_sic=build/monowai_sic/final.gds

# The sign-off's density deck judges the kit's rules on the top, so these
# figures only feed the integration notes. The partition's grid stops at
# TopMetal1, and TopMetal2 is the top's.
DENSITY_UNUSED   ?= sic_stage=TopMetal2

.PHONY: report-density report-density-negative

report-density:
	@mkdir -p $(DENSITY_OUT) && rm -f $(DENSITY_OUT)/density.txt
	$(PYTHON_EXE) checks/density.py --gds $(DENSITY_GDS) --unused $(DENSITY_UNUSED) \
	  --threads $(DENSITY_THREADS) --report $(DENSITY_OUT)/density.txt

# $(1) case, $(2) message that the report must hold, $(3) arguments for make
density_expect_fail = ! $(MAKE) --no-print-directory report-density DENSITY_OUT=$(DENSITY_NEGATIVE)/$(1) $(3) \
                        > $(DENSITY_NEGATIVE)/$(1).log 2>&1 \
                      && grep -q -e '$(2)' $(DENSITY_NEGATIVE)/$(1)/density.txt \
                      && echo "failed as expected ($(1)): $(2)"

report-density-negative:
	rm -rf $(DENSITY_NEGATIVE) && mkdir -p $(DENSITY_NEGATIVE)
	$(PYTHON_EXE) checks/density.py --make-case tests/cases/density/no_metal3.json $(DENSITY_NEGATIVE)/no_metal3.gds
	$(call density_expect_fail,no_metal3,ERROR .* has no shapes on Metal3,\
	  DENSITY_GDS=case=$(DENSITY_NEGATIVE)/no_metal3.gds DENSITY_UNUSED=)
	$(call density_expect_fail,missing,ERROR missing GDS $(DENSITY_NEGATIVE)/none.gds,\
	  DENSITY_GDS=case=$(DENSITY_NEGATIVE)/none.gds DENSITY_UNUSED=)
