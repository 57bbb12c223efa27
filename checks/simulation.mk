# ============================================================================
# simulation.mk  Scan shift and four-state runs of routed netlists
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and settings
# ----------------------------------------------------------------------------
SIM_CHECKS        ?= build/checks/simulation
SIM_STAGE_NETLIST ?= build/sic_stage/final.v
SIM_TOP_NETLIST   ?= build/monowai_sic/final.v
SIM_STAGE_CHAINS  ?= build/sic_stage/scan_chains.txt
SIM_TOP_CHAINS    ?= build/monowai_sic/scan_chains.txt
SIM_THREADS       ?= 4
SIM_LIMIT         ?= 600
SIM_MACROS        := FUNCTIONAL

CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS   := $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v \
                $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)
SIM_PLL      := rtl/models/sic_pll_model.sv
SIM_TOP_SET   = $(SIM_STAGE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_PLL)

# The netlists come from the layout, which these checks never start, so a
# missing or empty input stops the check.
sim_require = for file in $(1); do test -s $$file || { echo "SIM-FAULT missing input $$file"; exit 1; }; done

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_SHIFT_OUT ?= $(SIM_CHECKS)/scan_shift

# $(1) folder, $(2) level, $(3) netlist of the level, $(4) chain file,
# $(5) chain file of the partitions, $(6) netlists and models of the level
define scan_shift
$(call sim_require,$(SIM_MODELS) $(3) $(4) $(5) $(6))
mkdir -p $(1)
$(PYTHON) checks/scan_shift.py bench --level $(2) --netlist $(3) --chains $(4) \
  $(if $(5),--partition-chains $(5)) --tb $(1)/scan_shift_tb.sv --plan $(1)/plan.json
printf '%s\n' $(SIM_MODELS) $(6) > $(1)/files.f
$(call gate_sim,$(1)/files.f,$(1)/scan_shift_tb.sv,scan_shift_tb,$(1)/sim.log,$(SIM_LIMIT),$(SIM_THREADS),$(SIM_MACROS))
$(PYTHON) checks/scan_shift.py report --plan $(1)/plan.json --log $(1)/sim.log --status $(1)/sim.log.status \
  --out $(1)/report.txt
endef

scan_shift_stage = $(call scan_shift,$(1),sic_stage,$(SIM_STAGE_NETLIST),$(SIM_STAGE_CHAINS),,$(SIM_STAGE_NETLIST))
scan_shift_top   = $(call scan_shift,$(1),monowai_sic,$(SIM_TOP_NETLIST),$(SIM_TOP_CHAINS),$(SIM_STAGE_CHAINS),$(SIM_TOP_SET))

.PHONY: check-scan-shift check-scan-shift-sic_stage check-scan-shift-monowai_sic
check-scan-shift:
	rm -rf $(SCAN_SHIFT_OUT)
	$(call scan_shift_stage,$(SCAN_SHIFT_OUT)/sic_stage)
	$(call scan_shift_top,$(SCAN_SHIFT_OUT)/monowai_sic)

check-scan-shift-sic_stage:
	rm -rf $(SCAN_SHIFT_OUT)/sic_stage
	$(call scan_shift_stage,$(SCAN_SHIFT_OUT)/sic_stage)

check-scan-shift-monowai_sic:
	rm -rf $(SCAN_SHIFT_OUT)/monowai_sic
	$(call scan_shift_top,$(SCAN_SHIFT_OUT)/monowai_sic)

# ----------------------------------------------------------------------------
# Four-state reset run of the top with its partitions
# ----------------------------------------------------------------------------
FOUR_STATE_OUT ?= $(SIM_CHECKS)/four_state

.PHONY: check-four-state
check-four-state:
	$(call sim_require,$(SIM_MODELS) $(SIM_TOP_SET) checks/four_state_tb.sv)
	rm -rf $(FOUR_STATE_OUT) && mkdir -p $(FOUR_STATE_OUT)
	printf '%s\n' $(SIM_MODELS) $(SIM_TOP_SET) > $(FOUR_STATE_OUT)/files.f
	$(call gate_sim,$(FOUR_STATE_OUT)/files.f,checks/four_state_tb.sv,four_state_tb,$(FOUR_STATE_OUT)/sim.log,$(SIM_LIMIT),$(SIM_THREADS),$(SIM_MACROS))
	$(PYTHON) checks/four_state.py report --log $(FOUR_STATE_OUT)/sim.log --status $(FOUR_STATE_OUT)/sim.log.status \
	  --out $(FOUR_STATE_OUT)/report.txt

# ----------------------------------------------------------------------------
# Each check once on bad inputs
# ----------------------------------------------------------------------------
# $(1) case folder, $(2) command that must fail, $(3) text that its output
# must hold
sim_expect_failure = mkdir -p $(1) && ( ! $(2) ) > $(1)/run.log 2>&1 && grep -q -- '$(3)' $(1)/run.log \
                     && echo "failed as expected: $(notdir $(1)): $(3)"

# $(1) case, $(2) level, $(3) settings of the case, $(4) expected text
SCAN_NEGATIVE := $(SIM_CHECKS)/scan_shift_negative
scan_case = $(call sim_expect_failure,$(SCAN_NEGATIVE)/$(1),$(MAKE) --no-print-directory check-scan-shift-$(2) \
            SCAN_SHIFT_OUT=$(SCAN_NEGATIVE)/$(1) $(3),$(4))

.PHONY: check-scan-shift-negative
check-scan-shift-negative:
	$(call sim_require,$(SIM_STAGE_CHAINS) $(SIM_TOP_CHAINS) $(SIM_STAGE_NETLIST))
	rm -rf $(SCAN_NEGATIVE) && mkdir -p $(addprefix $(SCAN_NEGATIVE)/,swap omit compile empty_log)

	$(PYTHON) checks/scan_shift.py break --chains $(SIM_STAGE_CHAINS) --chain 'scan_in[2]' --swap 500 501 \
	  --out $(SCAN_NEGATIVE)/swap/scan_chains.txt
	$(call scan_case,swap,sic_stage,SIM_STAGE_CHAINS=$(SCAN_NEGATIVE)/swap/scan_chains.txt,flop values wrong)

	$(PYTHON) checks/scan_shift.py break --chains $(SIM_TOP_CHAINS) --chain 'scan_in[1]' --omit 50 \
	  --out $(SCAN_NEGATIVE)/omit/scan_chains.txt
	$(call scan_case,omit,monowai_sic,SIM_TOP_CHAINS=$(SCAN_NEGATIVE)/omit/scan_chains.txt,SCAN-FAULT the netlist holds)

	$(call scan_case,no_chains,sic_stage,SIM_STAGE_CHAINS=$(SCAN_NEGATIVE)/no_chains/scan_chains.txt,SIM-FAULT missing input)
	$(call scan_case,no_simulator,sic_stage,SIM_TOOL=$(SCAN_NEGATIVE)/no_simulator/simulator,ended with status 127)

	mkdir -p $(SCAN_NEGATIVE)/gate_test_low
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  gate = re.search(r"sg13g2_slgcp_1 \\clockgate\S*\s+\(.*?\);", text, re.S); \
	  sys.exit("no inferred clock gate in " + sys.argv[1]) if gate is None else None; \
	  cell = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'"'"'b0)", gate.group(0)); \
	  print(text[:gate.start()] + cell + text[gate.end():], end="")' \
	  $(SIM_STAGE_NETLIST) > $(SCAN_NEGATIVE)/gate_test_low/final.v
	! cmp -s $(SIM_STAGE_NETLIST) $(SCAN_NEGATIVE)/gate_test_low/final.v
	$(call scan_case,gate_test_low,sic_stage,SIM_STAGE_NETLIST=$(SCAN_NEGATIVE)/gate_test_low/final.v,flop values wrong)

	grep -v '^endmodule' $(SIM_STAGE_NETLIST) > $(SCAN_NEGATIVE)/compile/final.v
	$(call scan_case,compile,sic_stage,SIM_STAGE_NETLIST=$(SCAN_NEGATIVE)/compile/final.v,ended with status 1$$)
	$(call scan_case,time_out,monowai_sic,SIM_LIMIT=1,ended with status 124)

	$(PYTHON) checks/scan_shift.py bench --level sic_stage --netlist $(SIM_STAGE_NETLIST) --chains $(SIM_STAGE_CHAINS) \
	  --tb $(SCAN_NEGATIVE)/empty_log/scan_shift_tb.sv --plan $(SCAN_NEGATIVE)/empty_log/plan.json
	: > $(SCAN_NEGATIVE)/empty_log/sim.log && echo 0 > $(SCAN_NEGATIVE)/empty_log/sim.log.status
	$(call sim_expect_failure,$(SCAN_NEGATIVE)/empty_log,$(PYTHON) checks/scan_shift.py report \
	  --plan $(SCAN_NEGATIVE)/empty_log/plan.json --log $(SCAN_NEGATIVE)/empty_log/sim.log \
	  --status $(SCAN_NEGATIVE)/empty_log/sim.log.status --out $(SCAN_NEGATIVE)/empty_log/report.txt,no SCAN-END line)

# $(1) case, $(2) settings of the case, $(3) expected text
FOUR_STATE_NEGATIVE := $(SIM_CHECKS)/four_state_negative
four_state_case = $(call sim_expect_failure,$(FOUR_STATE_NEGATIVE)/$(1),$(MAKE) --no-print-directory check-four-state \
                  FOUR_STATE_OUT=$(FOUR_STATE_NEGATIVE)/$(1)/four_state $(2),$(3))

.PHONY: check-four-state-negative
check-four-state-negative:
	$(call sim_require,$(SIM_TOP_NETLIST))
	rm -rf $(FOUR_STATE_NEGATIVE) && mkdir -p $(addprefix $(FOUR_STATE_NEGATIVE)/,reset empty_log)

	$(PYTHON) checks/four_state.py break --netlist $(SIM_TOP_NETLIST) --port axi_bvalid \
	  --out $(FOUR_STATE_NEGATIVE)/reset/final.v
	$(call four_state_case,reset,SIM_TOP_NETLIST=$(FOUR_STATE_NEGATIVE)/reset/final.v,FAULT axi_bvalid is 0*x after power-up)

	$(call four_state_case,no_netlist,SIM_TOP_NETLIST=$(FOUR_STATE_NEGATIVE)/no_netlist/final.v,SIM-FAULT missing input)
	$(call four_state_case,time_out,SIM_LIMIT=0.5,ended with status 124)

	: > $(FOUR_STATE_NEGATIVE)/empty_log/sim.log && echo 0 > $(FOUR_STATE_NEGATIVE)/empty_log/sim.log.status
	$(call sim_expect_failure,$(FOUR_STATE_NEGATIVE)/empty_log,$(PYTHON) checks/four_state.py report \
	  --log $(FOUR_STATE_NEGATIVE)/empty_log/sim.log --status $(FOUR_STATE_NEGATIVE)/empty_log/sim.log.status \
	  --out $(FOUR_STATE_NEGATIVE)/empty_log/report.txt,no FOUR-STATE-END line)
