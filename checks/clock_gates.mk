# ============================================================================
# clock_gates.mk  Report of the inferred clock gates of a level
# ============================================================================

CLOCK_GATES_NETLIST  ?= $(BUILD)/synth.v
CLOCK_GATES_REPORT   ?= $(BUILD)/clock_gates.txt
CLOCK_GATES_TOP      ?= build/monowai_sic
CLOCK_GATES_NEGATIVE ?= build/checks/clock_gates_negative

# The register of the negative case and the message that it must give
CLOCK_GATES_AXI_CASE := u_register_file.axi_rdata[0]
CLOCK_GATES_AXI_FAULT := GATES-FAULT AXI port register u_register_file.axi_rdata\[0\]

# $(1) netlist, $(2) level, $(3) report
# The top keeps every register on the ungated tree (flow/monowai_sic.cfg).
clock_gates = $(PYTHON) checks/clock_gates.py --netlist $(1) --top $(2) --settings flow/$(2).cfg \
              --liberty $(CELL_LIB_typ) --report $(3) $(if $(filter monowai_sic,$(2)),--none-expected)

.PHONY: report-clock-gates report-clock-gates-negative

report-clock-gates:
	@mkdir -p $(dir $(CLOCK_GATES_REPORT))
	$(call clock_gates,$(CLOCK_GATES_NETLIST),$(LEVEL),$(CLOCK_GATES_REPORT))

# One AXI port register of the top put behind a gate of its own, since the
# top has no inferred gate
report-clock-gates-negative:
	rm -rf $(CLOCK_GATES_NEGATIVE) && mkdir -p $(CLOCK_GATES_NEGATIVE)
	$(PYTHON) tests/cases/clock_gates/axi_behind_gate.py $(CLOCK_GATES_TOP)/synth.v '$(CLOCK_GATES_AXI_CASE)' \
	  $(CLOCK_GATES_NEGATIVE)/synth.v
	! $(call clock_gates,$(CLOCK_GATES_NEGATIVE)/synth.v,monowai_sic,$(CLOCK_GATES_NEGATIVE)/clock_gates.txt) \
	  > $(CLOCK_GATES_NEGATIVE)/report.log 2>&1
	grep -q '^$(CLOCK_GATES_AXI_FAULT)' $(CLOCK_GATES_NEGATIVE)/clock_gates.txt
	@echo "failed as expected: $$(grep -m1 '^GATES-FAULT AXI' $(CLOCK_GATES_NEGATIVE)/clock_gates.txt)"
