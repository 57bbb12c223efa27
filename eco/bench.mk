# ============================================================================
# bench.mk  Model, testbench and four-state checks of metal revision 02
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and settings
# ----------------------------------------------------------------------------
ECO_OUT        ?= build/eco/checks
ECO_CASES      := tests/cases/revision02
ECO_TB         := $(ECO_SRC)/tb/monowai_sic_tb.sv
ECO_LIMIT      ?= 300
ECO_THREADS    ?= 4
ECO_NETLIST    ?= build/monowai_sic_eco/final.v
ECO_BENCH_TOP  := monowai_sic_tb

ECO_BENCH_RTL  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_RELEASE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RUNS       = $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("eco/design.json"))["bench"]["plusargs"]))')
ECO_PERIOD     = $(shell $(PYTHON) -c 'import json; print(json.load(open("eco/design.json"))["clocks"][0]["period_ns"])')

# The PLL stub of the design list is left out where its model stands in.
eco_sources    = $(SIM_MODELS) $(filter-out %/sic_pll_stub.sv,$(1)) $(SIM_PLL)

# $(1) folder, $(2) sources, $(3) testbench, $(4) plusargs, $(5) macros
define eco_sim
mkdir -p $(1)
printf '%s\n' $(2) $(4) > $(1)/files.f
$(call gate_sim,$(1)/files.f,$(3),$(ECO_BENCH_TOP),$(1)/sim.log,$(ECO_LIMIT),$(ECO_THREADS),$(SIM_MACROS) $(5))
endef

# $(1) folder: the run passed
eco_passed = test "$$(cat $(1)/sim.log.status)" = 0 && grep -q '^BENCH PASS' $(1)/sim.log && ! grep -q '^BENCH FAIL' $(1)/sim.log

# $(1) folder, $(2) text that the failed run must hold
eco_failed_on = test "$$(cat $(1)/sim.log.status)" != 0 && grep -q '^BENCH FAIL' $(1)/sim.log && grep -qF -- '$(2)' $(1)/sim.log

# Folder of a run: its plusargs without their leading '+', joined by commas,
# for make and for the shell. A run that carries several tests joins them by
# '+' in one plusarg.
eco_run_folder       = $(subst $(space),$(comma),$(patsubst +%,%,$(subst $(comma),$(space),$(1))))
eco_run_folder_shell = $$(echo $(1) | sed -e 's/^+//' -e 's/,+/,/g')

# Seconds since $(1), a start in nanoseconds, with one decimal
eco_seconds = $$(( ($$(date +%s%N) - $(1)) / 1000000000 )).$$(( ($$(date +%s%N) - $(1)) / 100000000 % 10 ))

ECO_NEW_MESSAGE := bit 30 (NEW) expected 1, seen 0
ECO_ID_MESSAGE  := ID bits 31:0 expected 53494302, seen 53494301

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------
# A case whose expected reads did not change with revision 02 has no folder
# of its own, and must then equal the release 1.3 case. The unit tests must
# also fail once on a model whose NEW is never cleared by a read.
.PHONY: eco-model
eco-model: $(ECO_SRC)/.patched
	rm -rf $(ECO_OUT)/model && mkdir -p $(ECO_OUT)/model
	$(PYTHON) $(ECO_SRC)/model/test_model.py
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_OUT)/model/cases > $(ECO_OUT)/model/gen_cases.log
	for folder in $(ECO_OUT)/model/cases/*; do \
	  name=$$(basename $$folder); \
	  if [ -d $(ECO_CASES)/$$name ]; then diff -r $(ECO_CASES)/$$name $$folder || exit 1; \
	  else diff -r tests/cases/$$name $$folder || { echo "ECO-FAULT case $$name changed and has no folder in $(ECO_CASES)"; exit 1; }; fi; \
	done
	for folder in $(ECO_CASES)/*/; do \
	  test -d $(ECO_OUT)/model/cases/$$(basename $$folder) || { echo "ECO-FAULT $$folder is no case of the generator"; exit 1; }; \
	done
	@echo "vectors: the revision 02 cases equal the generator's output, and the other cases those of release 1.3"
	cp -r $(ECO_SRC)/model $(ECO_OUT)/model/stuck
	sed -i 's/^\( *\)meter\.unread = False$$/\1pass/' $(ECO_OUT)/model/stuck/sic_model.py
	! cmp -s $(ECO_SRC)/model/sic_model.py $(ECO_OUT)/model/stuck/sic_model.py
	! $(PYTHON) $(ECO_OUT)/model/stuck/test_model.py > $(ECO_OUT)/model/stuck.log 2>&1
	grep -q '^FAIL  test_new_flag_window' $(ECO_OUT)/model/stuck.log
	@echo "failed as expected: model with NEW never cleared: $$(grep -c '^FAIL' $(ECO_OUT)/model/stuck.log) unit tests"

# ----------------------------------------------------------------------------
# Testbench on the revision 02 RTL
# ----------------------------------------------------------------------------
# Every run of eco/design.json in the simulator, then the same runs in a
# Verilator build, as the sign-off runs the testbench. A failed run is
# listed and the target fails once all have run.
ECO_BENCH_OUT   := $(ECO_OUT)/bench
ECO_VERILATOR   := $(ECO_OUT)/verilator
VERILATOR       ?= verilator
VERILATOR_FLAGS := --binary --timing -j $(ECO_THREADS) -Wno-fatal -DFUNCTIONAL

.PHONY: eco-bench eco-bench-run
eco-bench: $(ECO_SRC)/.patched
	test -n "$(ECO_RUNS)" && test -n "$(ECO_BENCH_RTL)" || { echo "ECO-FAULT eco/design.json gives no runs or no RTL"; exit 1; }
	rm -rf $(ECO_BENCH_OUT) $(ECO_VERILATOR) && mkdir -p $(ECO_BENCH_OUT) $(ECO_VERILATOR)
	@failed=""; for run in $(ECO_RUNS); do \
	  start=$$(date +%s%N); \
	  $(MAKE) --no-print-directory eco-bench-run ECO_RUN=$$run > /dev/null 2>&1; \
	  folder=$(ECO_BENCH_OUT)/$(call eco_run_folder_shell,$$run); \
	  seconds=$(call eco_seconds,$$start); \
	  if $(call eco_passed,$$folder); then printf 'passed: %-36s %6s s\n' $$run $$seconds; \
	  else printf 'FAILED: %-36s %6s s  %s\n' $$run $$seconds "$$(grep -m 1 -E '^ERROR|^BENCH FAIL' $$folder/sim.log | cut -c 1-220)"; \
	       failed="$$failed $$run"; fi; \
	done; \
	echo "$$failed" > $(ECO_BENCH_OUT)/failed.txt
	cd $(ECO_VERILATOR) && $(VERILATOR) $(VERILATOR_FLAGS) --top-module $(ECO_BENCH_TOP) \
	  $(abspath $(call eco_sources,$(ECO_BENCH_RTL)) $(ECO_TB)) --Mdir obj > build.log 2>&1 \
	  || { tail -20 build.log; echo "ECO-FAULT Verilator build of the revision 02 testbench failed"; exit 1; }
	@echo "Verilator build: $(ECO_VERILATOR)/obj/V$(ECO_BENCH_TOP)"
	@failed=""; first=$$(date +%s%N); for run in $(ECO_RUNS); do \
	  log=$(ECO_VERILATOR)/$(call eco_run_folder_shell,$$run).log; \
	  start=$$(date +%s%N); \
	  timeout $(ECO_LIMIT) $(ECO_VERILATOR)/obj/V$(ECO_BENCH_TOP) $$(echo $$run | tr , ' ') +period_ns=$(ECO_PERIOD) > $$log 2>&1; \
	  status=$$?; seconds=$(call eco_seconds,$$start); \
	  if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|%Error' $$log; \
	  then printf 'Verilator passed: %-36s %6s s\n' $$run $$seconds; \
	  else printf 'Verilator FAILED: %-36s %6s s  %s\n' $$run $$seconds "$$(grep -m 1 -E 'Error|BENCH FAIL' $$log | cut -c 1-200)"; \
	       failed="$$failed $$run"; fi; \
	done; \
	echo "Verilator runs together: $(call eco_seconds,$$first) s"; \
	simulator="$$(cat $(ECO_BENCH_OUT)/failed.txt)"; \
	if [ -n "$$simulator$$failed" ]; then echo "eco-bench: failed in the simulator:$$simulator; in Verilator:$$failed"; exit 1; fi; \
	echo "eco-bench: every run passed in the simulator and in Verilator"

eco-bench-run:
	$(call eco_sim,$(ECO_BENCH_OUT)/$(call eco_run_folder,$(ECO_RUN)),$(call eco_sources,$(ECO_BENCH_RTL)),$(ECO_TB),$(subst $(comma), ,$(ECO_RUN)) +period_ns=$(ECO_PERIOD))

# ----------------------------------------------------------------------------
# Testbench on the release 1.3 RTL and netlist
# ----------------------------------------------------------------------------
# Release 1.3 has no NEW bit and reads ID 0x53494301, so the revision 02
# testbench must fail there, on both.
ECO_BENCH_NEGATIVE := $(ECO_OUT)/bench_negative

.PHONY: eco-bench-negative
eco-bench-negative: $(ECO_SRC)/.patched
	rm -rf $(ECO_BENCH_NEGATIVE) && mkdir -p $(ECO_BENCH_NEGATIVE)
	$(call eco_sim,$(ECO_BENCH_NEGATIVE)/revision_id,$(call eco_sources,$(ECO_RELEASE_RTL)),$(ECO_TB),+test=revision_id +period_ns=$(ECO_PERIOD))
	$(call eco_failed_on,$(ECO_BENCH_NEGATIVE)/revision_id,$(ECO_ID_MESSAGE))
	@echo "failed as expected: revision_id: $(ECO_ID_MESSAGE)"
	$(call eco_sim,$(ECO_BENCH_NEGATIVE)/rot_flag,$(call eco_sources,$(ECO_RELEASE_RTL)),$(ECO_TB),+test=rot_flag +period_ns=$(ECO_PERIOD))
	$(call eco_failed_on,$(ECO_BENCH_NEGATIVE)/rot_flag,ROT_PRE $(ECO_NEW_MESSAGE))
	$(call eco_failed_on,$(ECO_BENCH_NEGATIVE)/rot_flag,$(ECO_ID_MESSAGE))
	@echo "failed as expected: rot_flag: ROT_PRE $(ECO_NEW_MESSAGE), and $(ECO_ID_MESSAGE)"
	$(call eco_sim,$(ECO_BENCH_NEGATIVE)/rot_resets,$(call eco_sources,$(ECO_RELEASE_RTL)),$(ECO_TB),+test=rot_resets +period_ns=$(ECO_PERIOD))
	$(call eco_failed_on,$(ECO_BENCH_NEGATIVE)/rot_resets,ROT_POST $(ECO_NEW_MESSAGE))
	@echo "failed as expected: rot_resets: ROT_POST $(ECO_NEW_MESSAGE)"

# The same tests on release 1.3's netlist, and rot_latch, whose reads are
# placed from the ports alone
ECO_NETLIST_NEGATIVE := $(ECO_OUT)/bench_netlist_negative

.PHONY: eco-bench-netlist-negative
eco-bench-netlist-negative: $(ECO_SRC)/.patched
	$(call sim_require,$(SIM_MODELS) $(SIM_TOP_SET))
	rm -rf $(ECO_NETLIST_NEGATIVE) && mkdir -p $(ECO_NETLIST_NEGATIVE)
	$(call eco_sim,$(ECO_NETLIST_NEGATIVE)/revision_id,$(SIM_MODELS) $(SIM_TOP_SET),$(ECO_TB),+test=revision_id +period_ns=$(ECO_PERIOD))
	$(call eco_failed_on,$(ECO_NETLIST_NEGATIVE)/revision_id,$(ECO_ID_MESSAGE))
	@echo "failed as expected: revision_id on $(SIM_TOP_NETLIST): $(ECO_ID_MESSAGE)"
	$(call eco_sim,$(ECO_NETLIST_NEGATIVE)/rot_flag,$(SIM_MODELS) $(SIM_TOP_SET),$(ECO_TB),+test=rot_flag +period_ns=$(ECO_PERIOD))
	$(call eco_failed_on,$(ECO_NETLIST_NEGATIVE)/rot_flag,ROT_PRE $(ECO_NEW_MESSAGE))
	$(call eco_failed_on,$(ECO_NETLIST_NEGATIVE)/rot_flag,$(ECO_ID_MESSAGE))
	@echo "failed as expected: rot_flag on $(SIM_TOP_NETLIST): ROT_PRE $(ECO_NEW_MESSAGE), and $(ECO_ID_MESSAGE)"
	$(call eco_sim,$(ECO_NETLIST_NEGATIVE)/rot_latch,$(SIM_MODELS) $(SIM_TOP_SET),$(ECO_TB),+test=rot_latch +period_ns=$(ECO_PERIOD))
	$(call eco_failed_on,$(ECO_NETLIST_NEGATIVE)/rot_latch,ROT_PRE $(ECO_NEW_MESSAGE))
	$(call eco_failed_on,$(ECO_NETLIST_NEGATIVE)/rot_latch,ROT_POST $(ECO_NEW_MESSAGE))
	@echo "failed as expected: rot_latch on $(SIM_TOP_NETLIST): ROT_PRE and ROT_POST $(ECO_NEW_MESSAGE)"

# ----------------------------------------------------------------------------
# Four-state run of a revision 02 netlist
# ----------------------------------------------------------------------------
# The report script imports its helper from checks/.
ECO_FOUR_STATE_OUT ?= $(ECO_OUT)/four_state
ECO_FOUR_STATE_TB  := $(ECO_SRC)/checks/four_state_tb.sv
ECO_FOUR_STATE_SET  = $(SIM_MODELS) $(SIM_STAGE_NETLIST) $(ECO_NETLIST) $(SIM_PLL)
eco_four_state_report = PYTHONPATH=checks $(PYTHON) $(ECO_SRC)/checks/four_state.py report --log $(1)/sim.log \
                        --status $(1)/sim.log.status --out $(1)/report.txt

.PHONY: eco-four-state
eco-four-state: $(ECO_SRC)/.patched
	$(call sim_require,$(ECO_FOUR_STATE_SET) $(ECO_FOUR_STATE_TB))
	rm -rf $(ECO_FOUR_STATE_OUT) && mkdir -p $(ECO_FOUR_STATE_OUT)
	printf '%s\n' $(ECO_FOUR_STATE_SET) > $(ECO_FOUR_STATE_OUT)/files.f
	$(call gate_sim,$(ECO_FOUR_STATE_OUT)/files.f,$(ECO_FOUR_STATE_TB),four_state_tb,$(ECO_FOUR_STATE_OUT)/sim.log,$(SIM_LIMIT),$(SIM_THREADS),$(SIM_MACROS))
	$(call eco_four_state_report,$(ECO_FOUR_STATE_OUT))

# On the release 1.3 netlist the run must fail on ID, and its report once
# more on a log whose NEW bit reads unknown.
ECO_FOUR_STATE_NEGATIVE := $(ECO_OUT)/four_state_negative

.PHONY: eco-four-state-negative
eco-four-state-negative: $(ECO_SRC)/.patched
	rm -rf $(ECO_FOUR_STATE_NEGATIVE) && mkdir -p $(ECO_FOUR_STATE_NEGATIVE)/unknown_new
	$(call sim_expect_failure,$(ECO_FOUR_STATE_NEGATIVE)/release_1.3,$(MAKE) --no-print-directory eco-four-state \
	  ECO_NETLIST=$(SIM_TOP_NETLIST) ECO_FOUR_STATE_OUT=$(ECO_FOUR_STATE_NEGATIVE)/release_1.3/four_state,FAULT ID after power-up reads 53494301$(comma) expected 53494302)
	sed -e 's/^\(FOUR-STATE-NEW sequence rst_core_n register ROT_POST value \)[0-9a-f]*\( response 00\) known$$/\1xxxxxxxx\2 UNKNOWN/' \
	  $(ECO_FOUR_STATE_NEGATIVE)/release_1.3/four_state/sim.log > $(ECO_FOUR_STATE_NEGATIVE)/unknown_new/sim.log
	echo 0 > $(ECO_FOUR_STATE_NEGATIVE)/unknown_new/sim.log.status
	$(call sim_expect_failure,$(ECO_FOUR_STATE_NEGATIVE)/unknown_new,$(call eco_four_state_report,$(ECO_FOUR_STATE_NEGATIVE)/unknown_new),FAULT ROT_POST bit 30 (NEW) after rst_core_n reads xxxxxxxx)
