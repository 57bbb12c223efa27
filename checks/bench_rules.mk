# ============================================================================
# bench_rules.mk  Testbench assertions on the RTL and bad inputs
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and settings
# ----------------------------------------------------------------------------
SLOTS_OUT     ?= build/checks/bench_slots
SLOTS_CASES   := tests/cases/bench_slots
SLOTS_LIMIT   ?= 300
SLOTS_THREADS ?= 4

SLOTS_RTL     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLOTS_RUNS    = $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
SLOTS_PERIOD  = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SLOTS_SPINE   := rtl/common/sic_sync2.sv rtl/top/sic_async_fifo.sv rtl/top/sic_south_spine.sv tb/sic_south_spine_slots.sv
SLOTS_TOP     = $(SIM_MODELS) $(SLOTS_RTL) $(SIM_PLL) tb/sic_south_spine_slots.sv tb/sic_south_spine_bind.sv

# The estimate slot check follows every estimate word of the workload run,
# whose only reset comes before its first word.
SLOTS_ESTIMATE     := tb/sic_estimate_slot.sv tb/sic_estimate_slot_bind.sv
SLOTS_ESTIMATE_RUN := +test=workload
SLOTS_ESTIMATE_LOG  = $(SLOTS_OUT)/$(subst +,,$(SLOTS_ESTIMATE_RUN))/sim.log

# $(1) folder, $(2) sources, $(3) testbench, $(4) top, $(5) plusargs
define bench_sim
mkdir -p $(1)
printf '%s\n' $(2) $(5) > $(1)/files.f
$(call gate_sim,$(1)/files.f,$(3),$(4),$(1)/sim.log,$(SLOTS_LIMIT),$(SLOTS_THREADS),$(SIM_MACROS))
endef

# $(1) folder, $(2) line that a passing run prints
slots_passed = test "$$(cat $(1)/sim.log.status)" = 0 && grep -q -- '$(2)' $(1)/sim.log \
               && ! grep -q 'slot_collision' $(1)/sim.log && echo "passed: $(notdir $(1))" \
               || { echo "SLOTS-FAULT $(notdir $(1)): status $$(cat $(1)/sim.log.status), see $(1)/sim.log"; false; }

# The check prints a fault as estimate_slot and a summary as estimate slot.
# Stage 3, the farthest, must have words, each within 5 edges.
# $(1) folder
estimate_passed = ! grep -q 'estimate_slot' $(1)/sim.log \
                  && grep -q '^estimate slot: .*, 0 faults$$' $(1)/sim.log \
                  && grep -Eq '^estimate slot: [1-9][0-9]* words, at most [0-5] edges at stage 3$$' $(1)/sim.log \
                  && echo "passed: estimate slot of $(notdir $(1))" \
                  || { echo "SLOTS-FAULT estimate slot of $(notdir $(1)), see $(1)/sim.log"; false; }

# ----------------------------------------------------------------------------
# Vector cases of the spine and every testbench run with the assertion bound
# ----------------------------------------------------------------------------
.PHONY: check-bench-slots
check-bench-slots:
	rm -rf $(SLOTS_OUT) && mkdir -p $(SLOTS_OUT)
	$(call bench_sim,$(SLOTS_OUT)/func_slots,$(SLOTS_SPINE),tb/south_spine_slots_tb.sv,south_spine_slots_tb,+case=$(SLOTS_CASES)/func_slots.mem)
	$(call slots_passed,$(SLOTS_OUT)/func_slots,SLOTS END)
	$(call bench_sim,$(SLOTS_OUT)/shift_collision,$(SLOTS_SPINE),tb/south_spine_slots_tb.sv,south_spine_slots_tb,+case=$(SLOTS_CASES)/shift_collision.mem)
	$(call slots_passed,$(SLOTS_OUT)/shift_collision,SLOTS END)
	@failed=""; for run in $(SLOTS_RUNS); do \
	  $(MAKE) --no-print-directory slots-bench-run SLOTS_RUN=$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-bench-slots: failed:$$failed"; exit 1; fi; \
	echo "check-bench-slots: every case and run passed"
	@grep '^estimate slot: ' $(SLOTS_ESTIMATE_LOG)

.PHONY: slots-bench-run
slots-bench-run:
	$(call bench_sim,$(SLOTS_OUT)/$(subst +,,$(SLOTS_RUN)),$(SLOTS_TOP) $(if $(filter $(SLOTS_ESTIMATE_RUN),$(SLOTS_RUN)),$(SLOTS_ESTIMATE)),tb/monowai_sic_tb.sv,monowai_sic_tb,$(subst $(comma), ,$(SLOTS_RUN)) +period_ns=$(SLOTS_PERIOD))
	@$(call slots_passed,$(SLOTS_OUT)/$(subst +,,$(SLOTS_RUN)),^BENCH PASS)
	$(if $(filter $(SLOTS_ESTIMATE_RUN),$(SLOTS_RUN)),@$(call estimate_passed,$(SLOTS_OUT)/$(subst +,,$(SLOTS_RUN))))

# ----------------------------------------------------------------------------
# Both checks once on bad inputs
# ----------------------------------------------------------------------------
SLOTS_NEGATIVE := $(SLOTS_OUT)_negative

# Two registers on every spine output put stage 3's writes 6 edges after the
# read register. One register on the word but not the strobe loses every
# word. One register on every output reaches the limit of 5 and passes,
# although the shifted strobe fails the testbench's own checks.
ESTIMATE_SOURCE := rtl/top/sic_north_spine.sv
ESTIMATE_SCRIPT := tests/cases/bench_slots/extra_spine_register.py
ESTIMATE_LATE   := estimate_slot: stage 3 u_est[01] written 6 edges after .* limit 5
ESTIMATE_LOST   := estimate_slot: stage 3 u_est[01] never written with
ESTIMATE_LIMIT  := estimate slot: [1-9][0-9]* words, at most 5 edges at stage 3

# $(1) case, $(2) options of the script
define estimate_negative
mkdir -p $(dir $(SLOTS_NEGATIVE)/$(1)/$(ESTIMATE_SOURCE))
$(PYTHON) $(ESTIMATE_SCRIPT) --source $(ESTIMATE_SOURCE) --out $(SLOTS_NEGATIVE)/$(1)/$(ESTIMATE_SOURCE) $(2)
$(call bench_sim,$(SLOTS_NEGATIVE)/$(1),$(SIM_MODELS) $(patsubst $(ESTIMATE_SOURCE),$(SLOTS_NEGATIVE)/$(1)/$(ESTIMATE_SOURCE),$(SLOTS_RTL)) $(SIM_PLL) $(SLOTS_ESTIMATE),tb/monowai_sic_tb.sv,monowai_sic_tb,$(SLOTS_ESTIMATE_RUN) +period_ns=$(SLOTS_PERIOD))
endef

.PHONY: check-bench-slots-negative
check-bench-slots-negative:
	rm -rf $(SLOTS_NEGATIVE) && mkdir -p $(SLOTS_NEGATIVE)
	$(call bench_sim,$(SLOTS_NEGATIVE)/func_collision,$(SLOTS_SPINE),tb/south_spine_slots_tb.sv,south_spine_slots_tb,+case=$(SLOTS_CASES)/func_collision.mem)
	test "$$(cat $(SLOTS_NEGATIVE)/func_collision/sim.log.status)" != 0
	grep -q 'slot_collision: south port valids 0011' $(SLOTS_NEGATIVE)/func_collision/sim.log
	@echo "failed as expected: func_collision: slot_collision: south port valids 0011"
	$(call estimate_negative,two_registers,--registers 2)
	test "$$(cat $(SLOTS_NEGATIVE)/two_registers/sim.log.status)" != 0
	grep -Eq '$(ESTIMATE_LATE)' $(SLOTS_NEGATIVE)/two_registers/sim.log
	@echo "failed as expected: two_registers: $$(grep -Eo -m 1 '$(ESTIMATE_LATE).*' $(SLOTS_NEGATIVE)/two_registers/sim.log)"
	$(call estimate_negative,word_register,--registers 1 --outputs nsp_valid$(comma)nsp_tag$(comma)nsp_data)
	test "$$(cat $(SLOTS_NEGATIVE)/word_register/sim.log.status)" != 0
	grep -Eq '$(ESTIMATE_LOST)' $(SLOTS_NEGATIVE)/word_register/sim.log
	@echo "failed as expected: word_register: $$(grep -Eo -m 1 '$(ESTIMATE_LOST).*' $(SLOTS_NEGATIVE)/word_register/sim.log)"
	$(call estimate_negative,one_register,--registers 1)
	! grep -q 'estimate_slot' $(SLOTS_NEGATIVE)/one_register/sim.log
	grep -Eq '$(ESTIMATE_LIMIT)' $(SLOTS_NEGATIVE)/one_register/sim.log
	@echo "within the limit as expected: one_register: $$(grep -Eo -m 1 '$(ESTIMATE_LIMIT)' $(SLOTS_NEGATIVE)/one_register/sim.log)"

# ----------------------------------------------------------------------------
# clk_axi_out phase check on the core clock inverted at its mux
# ----------------------------------------------------------------------------
PHASE_NEGATIVE ?= build/checks/bench_phase_negative
PHASE_PATCH    := tests/cases/bench_mutants/core_mux_clk0_inverted.patch
PHASE_SOURCE   := rtl/top/sic_clock_reset.sv
PHASE_TOP       = $(SIM_MODELS) $(filter-out $(PHASE_SOURCE),$(SLOTS_RTL)) $(PHASE_NEGATIVE)/$(PHASE_SOURCE) $(SIM_PLL)
PHASE_MESSAGE  := clk_axi_out phase: rose

.PHONY: check-bench-phase-negative
check-bench-phase-negative:
	rm -rf $(PHASE_NEGATIVE) && mkdir -p $(dir $(PHASE_NEGATIVE)/$(PHASE_SOURCE))
	cp $(PHASE_SOURCE) $(PHASE_NEGATIVE)/$(PHASE_SOURCE)
	patch --quiet --forward -p1 -d $(PHASE_NEGATIVE) < $(PHASE_PATCH)
	$(call bench_sim,$(PHASE_NEGATIVE)/workload,$(PHASE_TOP),tb/monowai_sic_tb.sv,monowai_sic_tb,+test=workload +period_ns=$(SLOTS_PERIOD))
	test "$$(cat $(PHASE_NEGATIVE)/workload/sim.log.status)" != 0
	grep -q '$(PHASE_MESSAGE)' $(PHASE_NEGATIVE)/workload/sim.log
	grep -q '^BENCH FAIL' $(PHASE_NEGATIVE)/workload/sim.log
	@echo "failed as expected: workload: $$(grep -m 1 -o '$(PHASE_MESSAGE).*' $(PHASE_NEGATIVE)/workload/sim.log)"
