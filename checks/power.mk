# ============================================================================
# power.mk  Power breakdown and register load duty
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and settings
# ----------------------------------------------------------------------------
POWER_STAGE_RECORD ?= build/signoff/sic_stage
POWER_TOP_RECORD   ?= build/signoff/monowai_sic
POWER_RECORD       ?= $(POWER_STAGE_RECORD) $(POWER_TOP_RECORD)
POWER_OUT          ?= build/power/report
POWER_NEGATIVE     ?= build/power/negative
POWER_CASES        := tests/cases/power

# The level is the top that the record signed off
power_level = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' \
                $(1)/report.json 2>/dev/null || echo missing)

# ----------------------------------------------------------------------------
# Power by group and by unit
# ----------------------------------------------------------------------------
# $(1) record, $(2) level, $(3) report
power_breakdown = $(PYTHON) checks/power_breakdown.py --record $(1) --level $(2) --liberty $(CELL_LIB_typ) \
                  --partition-record $(POWER_STAGE_RECORD) --out $(3)

.PHONY: report-power report-power-negative
report-power:
	@mkdir -p $(POWER_OUT)
	$(foreach record,$(POWER_RECORD),\
	  $(call power_breakdown,$(record),$(call power_level,$(record)),$(POWER_OUT)/power_$(notdir $(record)).txt) &&) true

# A power table cut off in the middle of a line, and one without its last
# thousand instances, against the record's own report
POWER_CUT_LINES := 1000

report-power-negative:
	rm -rf $(POWER_NEGATIVE) && mkdir -p $(POWER_NEGATIVE)/cut/power $(POWER_NEGATIVE)/short/power
	for case in cut short; do \
	  cp $(POWER_STAGE_RECORD)/report.json $(POWER_NEGATIVE)/$$case/ && \
	  cp $(POWER_STAGE_RECORD)/power/clocks.log $(POWER_STAGE_RECORD)/power/macro*.lib $(POWER_NEGATIVE)/$$case/power/ && \
	  ln -sfn $(abspath $(POWER_STAGE_RECORD))/layout $(POWER_NEGATIVE)/$$case/layout; \
	done
	head -c -40 $(POWER_STAGE_RECORD)/power/instances.tsv > $(POWER_NEGATIVE)/cut/power/instances.tsv
	head -n -$(POWER_CUT_LINES) $(POWER_STAGE_RECORD)/power/instances.tsv > $(POWER_NEGATIVE)/short/power/instances.tsv
	! $(call power_breakdown,$(POWER_NEGATIVE)/cut,sic_stage,$(POWER_NEGATIVE)/cut.txt) > $(POWER_NEGATIVE)/cut.log 2>&1
	grep -q '^POWER-FAULT .*instances.tsv: the last line is cut off' $(POWER_NEGATIVE)/cut.txt
	@echo "failed as expected (cut line): $$(cat $(POWER_NEGATIVE)/cut.txt)"
	! $(call power_breakdown,$(POWER_NEGATIVE)/short,sic_stage,$(POWER_NEGATIVE)/short.txt) > $(POWER_NEGATIVE)/short.log 2>&1
	grep -q '^POWER-FAULT the instances add up to .* (more than 1% apart)' $(POWER_NEGATIVE)/short.txt
	@echo "failed as expected (short table): $$(cat $(POWER_NEGATIVE)/short.txt)"
	! $(call power_breakdown,$(POWER_NEGATIVE)/none,sic_stage,$(POWER_NEGATIVE)/none.txt) > $(POWER_NEGATIVE)/none.log 2>&1
	grep -q '^POWER-FAULT cannot read .*report.json' $(POWER_NEGATIVE)/none.txt
	@echo "failed as expected (no record): $$(cat $(POWER_NEGATIVE)/none.txt)"

# ----------------------------------------------------------------------------
# Load duty of every register bank in the workload run
# ----------------------------------------------------------------------------
# One run of the workload carries a monitor in every partition and one in the
# top. The register records are those of the synthesis that the layouts came
# from.
DUTY_OUT             ?= build/power/duty
DUTY_STAGE_REGISTERS ?= build/sic_stage/stages/ladder.txt
DUTY_TOP_REGISTERS   ?= build/monowai_sic/stages/ladder.txt
DUTY_STAGE_BANKS     ?= $(DUTY_OUT)/sic_stage_banks.tsv
DUTY_TOP_BANKS       ?= $(DUTY_OUT)/monowai_sic_banks.tsv
DUTY_INSTANCE        ?= monowai_sic_tb.dut.u_stage0
DUTY_LIMIT           ?= 1800
DUTY_THREADS         ?= 4
DUTY_RUN             := +test=workload
DUTY_ABSENT_CELL     ?=
DUTY_RTL              = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DUTY_STAGE_RTL        = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/sic_stage.json"))["files"]))')
DUTY_PERIOD           = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
DUTY_EVENTS          := --event settings=u_north.settings_write --event commit=u_north.commit_write \
                        --event delay=u_north.delay_write --event estimate=u_north.estimate_write

# $(1) folder, $(2) stage banks, $(3) top banks
define duty_run
$(call sim_require,$(2) $(3))
mkdir -p $(1)
$(PYTHON) checks/load_duty.py monitor --banks $(2) --scope sic_stage --module stage_load_monitor $(DUTY_EVENTS) \
  --out $(1)/stage_load_monitor.sv
$(PYTHON) checks/load_duty.py monitor --banks $(3) --scope monowai_sic --module top_load_monitor \
  --out $(1)/top_load_monitor.sv
printf '%s\n' $(SIM_MODELS) $(DUTY_RTL) $(SIM_PLL) $(1)/stage_load_monitor.sv $(1)/top_load_monitor.sv \
  $(DUTY_RUN) +period_ns=$(DUTY_PERIOD) > $(1)/files.f
$(call gate_sim,$(1)/files.f,tb/monowai_sic_tb.sv,monowai_sic_tb,$(1)/sim.log,$(DUTY_LIMIT),$(DUTY_THREADS),$(SIM_MACROS))
endef

# $(1) folder, $(2) level, $(3) banks, $(4) instance, $(5) register record, $(6) power record, $(7) monitor
duty_report = $(PYTHON) checks/load_duty.py report --banks $(3) --level $(2) --instance $(4) --monitor $(1)/$(7).sv \
              --log $(1)/sim.log --status $(1)/sim.log.status --registers $(5) --record $(6) \
              --liberty $(CELL_LIB_typ) --slew-ps $(call power_slew,$(6)) $(if $(DUTY_ABSENT_CELL),--absent-cell $(DUTY_ABSENT_CELL)) \
              --out $(1)/load_duty_$(2).txt

power_slew = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["clock_slew_ps"])' \
               $(1)/report.json 2>/dev/null || echo missing)

.PHONY: report-load-duty report-load-duty-negative
$(DUTY_OUT)/sic_stage_banks.tsv: $(DUTY_STAGE_REGISTERS) checks/load_duty.py
	@mkdir -p $(@D)
	$(PYTHON) checks/load_duty.py banks --registers $< --top sic_stage --rtl $(DUTY_STAGE_RTL) --out $@

$(DUTY_OUT)/monowai_sic_banks.tsv: $(DUTY_TOP_REGISTERS) checks/load_duty.py
	@mkdir -p $(@D)
	$(PYTHON) checks/load_duty.py banks --registers $< --top monowai_sic --rtl $(DUTY_RTL) --out $@

report-load-duty: $(DUTY_STAGE_BANKS) $(DUTY_TOP_BANKS)
	$(call duty_run,$(DUTY_OUT)/run,$(DUTY_STAGE_BANKS),$(DUTY_TOP_BANKS))
	$(call duty_report,$(DUTY_OUT)/run,sic_stage,$(DUTY_STAGE_BANKS),$(DUTY_INSTANCE),$(DUTY_STAGE_REGISTERS),$(POWER_STAGE_RECORD),stage_load_monitor)
	$(call duty_report,$(DUTY_OUT)/run,monowai_sic,$(DUTY_TOP_BANKS),monowai_sic_tb.dut,$(DUTY_TOP_REGISTERS),$(POWER_TOP_RECORD),top_load_monitor)

# A bank list that names a register the partition does not have
DUTY_NEGATIVE := $(POWER_NEGATIVE)/load_duty

report-load-duty-negative: $(DUTY_STAGE_BANKS) $(DUTY_TOP_BANKS)
	rm -rf $(DUTY_NEGATIVE) && mkdir -p $(DUTY_NEGATIVE)
	cat $(DUTY_STAGE_BANKS) $(POWER_CASES)/missing_bank.tsv > $(DUTY_NEGATIVE)/sic_stage_banks.tsv
	$(call duty_run,$(DUTY_NEGATIVE),$(DUTY_NEGATIVE)/sic_stage_banks.tsv,$(DUTY_TOP_BANKS))
	! $(call duty_report,$(DUTY_NEGATIVE),sic_stage,$(DUTY_NEGATIVE)/sic_stage_banks.tsv,$(DUTY_INSTANCE),\
	  $(DUTY_STAGE_REGISTERS),$(POWER_STAGE_RECORD),stage_load_monitor) > $(DUTY_NEGATIVE)/report.log 2>&1
	grep -q '^LOAD-FAULT the simulator ended with status 1; the simulator refused the monitor at u_despread.running_total;' \
	  $(DUTY_NEGATIVE)/load_duty_sic_stage.txt
	@echo "failed as expected (bank not in the RTL): $$(cat $(DUTY_NEGATIVE)/load_duty_sic_stage.txt)"
