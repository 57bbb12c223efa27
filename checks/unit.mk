# ============================================================================
# unit.mk  Unit cases of the stage partition in the simulator
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and settings
# ----------------------------------------------------------------------------
UNIT_OUT     ?= build/unit/check
UNIT_VECTORS ?= $(UNIT_OUT)/vectors
UNIT_RUNS    ?= $(UNIT_OUT)/runs
UNIT_RTL     ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/stage/*.sv)
UNIT_MODEL   ?= model
UNIT_BENCH   := tests/unit/stage_tb.sv
UNIT_JOBS    ?= 4
UNIT_LIMIT   ?= 600

# Long cases first, so that the short ones fill the other jobs
UNIT_CASES ?= long_code wrap short_pn commit_twice early_commit early_commit_255 \
              updates extremes six_users saturation

UNIT_MEMORIES := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)

# ----------------------------------------------------------------------------
# Steps of a run
# ----------------------------------------------------------------------------
# $(1) shell command for the case named in $case, run as its own job, at
# most UNIT_JOBS at a time
unit_jobs = for case in $(UNIT_CASES); do \
              while [ $$(jobs -rp | wc -l) -ge $(UNIT_JOBS) ]; do wait -n; done; \
              ( $(1) ) & \
            done; wait

unit_generate = mkdir -p $(UNIT_VECTORS); \
  $(call unit_jobs,$(PYTHON) tests/unit/stage_case.py --model $(UNIT_MODEL) --out $(UNIT_VECTORS) $$case \
    > $(UNIT_VECTORS)/$$case.log 2>&1; echo $$? > $(UNIT_VECTORS)/$$case.status)

# The memories' timing checks stay off, because the RTL drives their pins at
# the clock edge with no delay. USERS comes from the case's counts.mem.
unit_simulate = $(call unit_jobs,mkdir -p $(UNIT_RUNS)/$$case; \
  users=$$(sed -n 5p $(UNIT_VECTORS)/$$case/counts.mem 2>/dev/null); \
  printf '%s\n' $(UNIT_MEMORIES) $(UNIT_RTL) "-G USERS=$$((16#$${users:-8}))" \
    "+case=$(UNIT_VECTORS)/$$case" "+name=$$case" > $(UNIT_RUNS)/$$case/files.f; \
  start=$$SECONDS; \
  $(call gate_sim,$(UNIT_RUNS)/$$case/files.f,$(UNIT_BENCH),stage_tb,$(UNIT_RUNS)/$$case/sim.log,$(UNIT_LIMIT),1,); \
  echo $$((SECONDS - start)) > $(UNIT_RUNS)/$$case/seconds)

unit_report = $(PYTHON) tests/unit/stage_check.py report --vectors $(UNIT_VECTORS) --runs $(UNIT_RUNS) \
              --out $(UNIT_RUNS)/report.txt $(UNIT_CASES)

# ----------------------------------------------------------------------------
# Every case against the RTL
# ----------------------------------------------------------------------------
.PHONY: check-unit check-unit-run check-unit-negative
check-unit:
	rm -rf $(UNIT_OUT) && mkdir -p $(UNIT_OUT)
	@start=$$SECONDS; $(unit_generate); echo "vectors in $$((SECONDS - start)) s"
	@start=$$SECONDS; $(unit_simulate); echo "simulation in $$((SECONDS - start)) s"
	@$(unit_report)

# The cases of UNIT_VECTORS as they stand
check-unit-run:
	rm -rf $(UNIT_RUNS) && mkdir -p $(UNIT_RUNS)
	@$(unit_simulate)
	@$(unit_report)

# ----------------------------------------------------------------------------
# Each way of failing once
# ----------------------------------------------------------------------------
# The intact cases must pass before their broken copies count.
UNIT_NEGATIVE := build/unit/negative

check-unit-negative: UNIT_VECTORS = $(UNIT_NEGATIVE)/vectors
check-unit-negative: UNIT_CASES = saturation short_pn

# $(1) case, $(2) settings of its run, $(3) text that the report must hold
unit_case = $(call sim_expect_failure,$(UNIT_NEGATIVE)/$(1),$(MAKE) --no-print-directory check-unit-run \
            UNIT_VECTORS=$(UNIT_VECTORS) UNIT_RUNS=$(UNIT_NEGATIVE)/$(1)/runs UNIT_CASES=$(1) $(2),$(3))

UNIT_BROKEN_RTL = $(filter-out rtl/stage/sic_stage.sv,$(UNIT_RTL)) $(UNIT_NEGATIVE)/sic_stage.sv

# $(1) case, $(2) intact case that it copies
unit_copy = cp -r $(UNIT_VECTORS)/$(2) $(UNIT_VECTORS)/$(1) && cp $(UNIT_VECTORS)/$(2).status $(UNIT_VECTORS)/$(1).status

check-unit-negative:
	rm -rf $(UNIT_NEGATIVE) && mkdir -p $(UNIT_NEGATIVE)
	@$(unit_generate)
	$(MAKE) --no-print-directory check-unit-run UNIT_VECTORS=$(UNIT_VECTORS) UNIT_RUNS=$(UNIT_NEGATIVE)/intact \
	  UNIT_CASES="$(UNIT_CASES)"

	$(call unit_copy,word,saturation)
	$(PYTHON) tests/unit/stage_check.py flip --file $(UNIT_VECTORS)/saturation/results.mem --when 130 --bit 0 \
	  --out $(UNIT_VECTORS)/word/results.mem
	$(call unit_case,word,,word *FAIL .*first: period [0-9]* half 1)

	$(call unit_copy,bit,short_pn)
	$(PYTHON) tests/unit/stage_check.py flip --file $(UNIT_VECTORS)/short_pn/symbols.mem --bit 16 \
	  --out $(UNIT_VECTORS)/bit/symbols.mem
	$(call unit_case,bit,,bit *FAIL .*first: period [0-9]* cycle [0-9]*: symbol)

	$(call unit_copy,missing,saturation)
	rm $(UNIT_VECTORS)/missing/symbols.mem
	$(call unit_case,missing,,missing *FAIL .*missing vector file)

	$(call unit_copy,time_out,short_pn)
	$(call unit_case,time_out,UNIT_LIMIT=0.2,time_out *FAIL .*time-out)

	$(call unit_copy,compile,saturation)
	grep -v '^endmodule' rtl/stage/sic_stage.sv > $(UNIT_NEGATIVE)/sic_stage.sv
	$(call unit_case,compile,UNIT_RTL="$(UNIT_BROKEN_RTL)",compile *FAIL .*simulator ended with status 1)

# Run by make signoff beside the other project checks
OWN_CHECKS      += check-unit
NEGATIVE_CHECKS += check-unit-negative
