# ============================================================================
# reset_crossing.mk  Asynchronous reset crossings into the core clock
# ============================================================================

RDC_OUT       ?= build/checks/reset_crossing
RDC_FILES     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RDC_CELLS     := sg13g2_buf_8 sg13g2_mux2_2 sg13g2_slgcp_1
RDC_MODELS     = $(CELL_VERILOG)/sg13g2_stdcell.v $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)

# $(1) folder, $(2) RTL files
define reset_crossing
mkdir -p $(1)
$(PYTHON) checks/reset_crossing.py --top monowai_sic --files $(2) --models $(RDC_MODELS) \
  --blackbox $(RDC_CELLS) $(SRAMS) --clock clk_core --ignore-port test_mode \
  --work $(1)/work --out $(1)/report.txt
endef

.PHONY: check-reset-crossing check-reset-crossing-negative
check-reset-crossing:
	rm -rf $(RDC_OUT)
	$(call reset_crossing,$(RDC_OUT),$(RDC_FILES))

# A copy of the RTL whose push word is cleared by the AXI reset at once, and
# a missing file
RDC_NEGATIVE := build/checks/reset_crossing_negative
check-reset-crossing-negative:
	rm -rf $(RDC_NEGATIVE) && mkdir -p $(RDC_NEGATIVE)/axi_reset/rtl
	for file in $(RDC_FILES); do mkdir -p $(RDC_NEGATIVE)/axi_reset/$$(dirname $$file); cp $$file $(RDC_NEGATIVE)/axi_reset/$$file; done
	sed -i -e 's/posedge clk or negedge lock_reset_n/posedge clk or negedge reset_n/' -e 's/if (!lock_reset_n)/if (!reset_n)/' \
	  $(RDC_NEGATIVE)/axi_reset/rtl/top/sic_register_file.sv
	! cmp -s rtl/top/sic_register_file.sv $(RDC_NEGATIVE)/axi_reset/rtl/top/sic_register_file.sv
	( ! $(MAKE) --no-print-directory check-reset-crossing RDC_OUT=$(RDC_NEGATIVE)/axi_reset/check \
	    RDC_FILES="$(addprefix $(RDC_NEGATIVE)/axi_reset/,$(RDC_FILES))" ) > $(RDC_NEGATIVE)/axi_reset.log 2>&1
	grep -q 'CROSSING u_register_file.push_request (reset also by rst_axi_n)' $(RDC_NEGATIVE)/axi_reset.log
	@echo "failed as expected: axi_reset: push_request crosses into the core"
	( ! $(MAKE) --no-print-directory check-reset-crossing RDC_OUT=$(RDC_NEGATIVE)/missing/check \
	    RDC_FILES="$(RDC_FILES) $(RDC_NEGATIVE)/missing/none.sv" ) > $(RDC_NEGATIVE)/missing.log 2>&1
	grep -q 'RDC-FAULT missing input' $(RDC_NEGATIVE)/missing.log
	@echo "failed as expected: missing: RDC-FAULT missing input"
