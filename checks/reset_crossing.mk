# ============================================================================
# reset_crossing.mk  Asynchronous reset crossings among the PLL's clocks
# ============================================================================

RDC_OUT       ?= build/checks/reset_crossing
RDC_FILES     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RDC_CELLS     := sg13g2_buf_8 sg13g2_mux2_2 sg13g2_slgcp_1
RDC_CLOCK_PINS := sg13g2_buf_8:A sg13g2_mux2_2:A0 sg13g2_mux2_2:A1 sg13g2_slgcp_1:CLK
RDC_MODELS     = $(CELL_VERILOG)/sg13g2_stdcell.v $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)

# $(1) folder, $(2) RTL files
define reset_crossing
mkdir -p $(1)
$(PYTHON) checks/reset_crossing.py --top monowai_sic --files $(2) --models $(RDC_MODELS) \
  --blackbox $(RDC_CELLS) $(SRAMS) --clock pll_clk --clock-pin $(RDC_CLOCK_PINS) --ignore-port test_mode \
  --work $(1)/work --out $(1)/report.txt
endef

.PHONY: check-reset-crossing check-reset-crossing-negative
check-reset-crossing:
	rm -rf $(RDC_OUT)
	$(call reset_crossing,$(RDC_OUT),$(RDC_FILES))

# A copy of the RTL whose core and AXI reset synchronizers clear at once when
# their reset is asserted, as the modem sides' do, and a missing file. The
# copy must show the AXI reset reaching the push word through the write
# handshake and the core-ready synchronizer, and the core reset reaching the
# AXI read data.
RDC_NEGATIVE := build/checks/reset_crossing_negative
RDC_EDGE     := rtl/top/sic_reset_edge.sv
RDC_EXPECTED := 'CROSSING u_register_file.write_ready (reset also by rst_axi_n) -> .*u_register_file.push_request' \
                'CROSSING u_register_file.u_core_ready_sync.q (reset also by rst_axi_n, .*u_register_file.push_request' \
                'CROSSING status_power_pre (reset also by rst_core_n, rst_mdmn_n) -> u_register_file.axi_rdata'

check-reset-crossing-negative:
	rm -rf $(RDC_NEGATIVE) && mkdir -p $(RDC_NEGATIVE)/async_assert/rtl
	for file in $(RDC_FILES); do mkdir -p $(RDC_NEGATIVE)/async_assert/$$(dirname $$file); cp $$file $(RDC_NEGATIVE)/async_assert/$$file; done
	sed -i 's/assign hold_n = clear_n | test_mode;/assign hold_n = (clear_n \& reset_n) | test_mode;/' $(RDC_NEGATIVE)/async_assert/$(RDC_EDGE)
	! cmp -s $(RDC_EDGE) $(RDC_NEGATIVE)/async_assert/$(RDC_EDGE)
	( ! $(MAKE) --no-print-directory check-reset-crossing RDC_OUT=$(RDC_NEGATIVE)/async_assert/check \
	    RDC_FILES="$(addprefix $(RDC_NEGATIVE)/async_assert/,$(RDC_FILES))" ) > $(RDC_NEGATIVE)/async_assert.log 2>&1
	for line in $(RDC_EXPECTED); do grep -q "$$line" $(RDC_NEGATIVE)/async_assert.log || { echo "missing: $$line"; exit 1; }; done
	@echo "failed as expected: async_assert: the AXI reset reaches the push word, the core reset the read data"
	( ! $(MAKE) --no-print-directory check-reset-crossing RDC_OUT=$(RDC_NEGATIVE)/missing/check \
	    RDC_FILES="$(RDC_FILES) $(RDC_NEGATIVE)/missing/none.sv" ) > $(RDC_NEGATIVE)/missing.log 2>&1
	grep -q 'RDC-FAULT missing input' $(RDC_NEGATIVE)/missing.log
	@echo "failed as expected: missing: RDC-FAULT missing input"
