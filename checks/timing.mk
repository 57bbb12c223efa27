# ============================================================================
# timing.mk  Flat timing and clock checks over both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and limits
# ----------------------------------------------------------------------------
TIMING_OUT       ?= build/checks/timing
TIMING_THREADS   := 4
TIMING_TIME_OUT  := 600

FLAT_HANDOFF       ?= build/handoff
FLAT_NETLIST       ?= $(FLAT_HANDOFF)/netlist/monowai_sic_flat.v
FLAT_TOP_NETLIST   ?= $(FLAT_HANDOFF)/netlist/monowai_sic.v
FLAT_PARTITIONS    := u_stage0 u_stage1 u_stage2 u_stage3

# The hand-off views: one flat SPEF for each RC corner, and the SDCs of both
# levels for each mode and corner.
FLAT_MODES           ?= func shift
FLAT_CORNERS         ?= slow typ fast
$(foreach corner,slow typ fast,$(eval FLAT_SPEF_$(corner) ?= $(FLAT_HANDOFF)/spef/monowai_sic_$(corner).spef))
$(foreach mode,func shift,$(foreach corner,slow typ fast,\
  $(eval FLAT_SDC_$(mode)_$(corner) ?= $(FLAT_HANDOFF)/sdc/monowai_sic_$(mode)_$(corner).sdc)\
  $(eval FLAT_STAGE_SDC_$(mode)_$(corner) ?= $(FLAT_HANDOFF)/sdc/sic_stage_budgets_$(mode)_$(corner).sdc)))
FLAT_GROUPS_func     ?= clk_core clk_axi clk_axi_out clk_mdmn clk_mdms
FLAT_GROUPS_shift    ?= clk_scan

# Interfaces of the specification's port budgets: label, from or to, ports
FLAT_INTERFACES      ?= samples from smp_* estimates from {est_valid est_tag* est_data*} estimate-ready to est_ready \
                        residual to res_* soft-symbols to sym_* AXI-inputs from axi_* AXI-outputs to axi_*

CLOCK_CORNERS         ?= slow fast
CLOCK_CORE            ?= clk_core
CLOCK_ROOT            ?= u_pll/CLK
CLOCK_DIVIDERS        ?= u_clock_reset.axi_divider*
CLOCK_FORWARDED       ?= clk_axi_out
CLOCK_FORWARDED_PORTS ?= axi_*
CLOCK_INSERTION_LIMIT ?= 5.1
CLOCK_SKEW_LIMIT      ?= 0.8
CLOCK_FORWARDED_LIMIT ?= 0.34

# Cells, SRAMs and the PLL of one corner, cells first for the units
flat_libs = $(CELL_LIB_$(1)) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$(SRAM_CORNER_$(1)).lib) \
            views/sic_pll_$(1).lib

# ----------------------------------------------------------------------------
# One timer session
# ----------------------------------------------------------------------------
# $(1) script, $(2) mode, $(3) corner, $(4) output folder
flat_session = FLAT_TOP=monowai_sic FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) \
  FLAT_LIBS="$(call flat_libs,$(3))" FLAT_SDC=$(FLAT_SDC_$(2)_$(3)) FLAT_STAGE_SDC=$(FLAT_STAGE_SDC_$(2)_$(3)) \
  FLAT_GROUPS="$(FLAT_GROUPS_$(2))" FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_INTERFACES='$(FLAT_INTERFACES)' \
  FLAT_NETLIST=$(FLAT_NETLIST) FLAT_SPEF=$(FLAT_SPEF_$(3)) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  CLOCK_CORE=$(CLOCK_CORE) CLOCK_ROOT=$(CLOCK_ROOT) CLOCK_DIVIDERS='$(CLOCK_DIVIDERS)' CLOCK_FORWARDED=$(CLOCK_FORWARDED) \
  CLOCK_FORWARDED_PORTS='$(CLOCK_FORWARDED_PORTS)' CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_FORWARDED_LIMIT=$(CLOCK_FORWARDED_LIMIT) \
  $(call layout,$(1),$(4)/$(basename $(notdir $(1)))_$(2)_$(3).log)

# $(1) result file, $(2) rows that must pass, $(3) log
flat_rows = if [ -s $(1) ]; then cat $(1); [ "$$(grep -c ' pass ' $(1))" -ge $(2) ] || status=1; \
            ! grep -q ' FAIL ' $(1) || status=1; else echo "no result, see $(3)"; status=1; fi;

# The hand-off views must come from the layouts in build/.
stale_note = for layout in build/sic_stage/final.v build/monowai_sic/final.v; do \
               [ ! $$layout -nt $(FLAT_NETLIST) ] || echo "note: $$layout is newer than $(FLAT_NETLIST)"; done;

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
FLAT_TIMING_OUT := $(TIMING_OUT)/flat

.PHONY: check-flat-timing check-clocks check-timing-negative
check-flat-timing check-clocks: override THREADS := $(TIMING_THREADS)
check-flat-timing check-clocks: LAYOUT_TOOL := timeout $(TIMING_TIME_OUT) $(LAYOUT_TOOL)

check-flat-timing:
	@rm -rf $(FLAT_TIMING_OUT) && mkdir -p $(FLAT_TIMING_OUT)
	@status=0; start=$$SECONDS; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,checks/flat_timing.tcl,$(mode),$(corner),$(FLAT_TIMING_OUT)) || status=1;)) \
	printf '%-6s %-5s %-5s %8s %8s  %s\n' mode corner check "slack" result "worst endpoint"; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_rows,$(FLAT_TIMING_OUT)/flat_$(mode)_$(corner).txt,2,$(FLAT_TIMING_OUT)/flat_timing_$(mode)_$(corner).log))) \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  echo "worst slack at each interface, $(mode) $(corner):"; cat $(FLAT_TIMING_OUT)/flat_$(mode)_$(corner)_ports.txt || status=1;)) \
	echo "slack in ns, limit 0; paths in $(FLAT_TIMING_OUT); $$((SECONDS - start)) s"; \
	$(stale_note) \
	exit $$status

# ----------------------------------------------------------------------------
# Flat figures against the sign-off of both levels
# ----------------------------------------------------------------------------
FLAT_SIGNOFF_TOP   ?= build/signoff/monowai_sic
FLAT_SIGNOFF_STAGE ?= build/signoff/sic_stage
FLAT_SIGNOFF_LIMIT ?= 0.020

.PHONY: check-flat-signoff
check-flat-signoff:
	$(PYTHON) checks/flat_versus_signoff.py --flat $(FLAT_TIMING_OUT) --top $(FLAT_SIGNOFF_TOP) \
	  --stage $(FLAT_SIGNOFF_STAGE) --limit $(FLAT_SIGNOFF_LIMIT)

# ----------------------------------------------------------------------------
# Core clock and forwarded AXI clock, functional mode
# ----------------------------------------------------------------------------
CLOCK_CHECK_OUT := $(TIMING_OUT)/clocks

check-clocks:
	@rm -rf $(CLOCK_CHECK_OUT) && mkdir -p $(CLOCK_CHECK_OUT)
	@status=0; start=$$SECONDS; \
	$(foreach corner,$(CLOCK_CORNERS),\
	  $(call flat_session,checks/clock_tree.tcl,func,$(corner),$(CLOCK_CHECK_OUT)) || status=1;) \
	printf '%-5s %-30s %8s %6s %5s  %s\n' corner figure "ns" limit result note; \
	$(foreach corner,$(CLOCK_CORNERS),\
	  $(call flat_rows,$(CLOCK_CHECK_OUT)/clock_$(corner).txt,1,$(CLOCK_CHECK_OUT)/clock_tree_func_$(corner).log)) \
	echo "arrivals from $(CLOCK_ROOT), late, func; $$((SECONDS - start)) s"; \
	$(stale_note) \
	exit $$status

# ----------------------------------------------------------------------------
# Each check on a bad input
# ----------------------------------------------------------------------------
# Each case runs a check on a bad copy of one input, or with a tighter
# limit, and must fail with the expected fault in its log.
TIMING_NEGATIVE := $(TIMING_OUT)/negative

# $(1) case, $(2) target, $(3) fault, $(4) settings
timing_expect_fault = ( ! $(MAKE) --no-print-directory $(2) TIMING_OUT=$(TIMING_NEGATIVE)/$(1) $(4) \
                        > $(TIMING_NEGATIVE)/$(1).log 2>&1 ) \
                      && grep -rqF -- '$(3)' $(TIMING_NEGATIVE)/$(1) \
                      && echo "failed as expected, $(1): $(3)" \
                      || { echo "did not fail as expected, $(1)"; tail -20 $(TIMING_NEGATIVE)/$(1).log; false; }

# Flat netlist copy with the cell that drives a top net, and the buffer that
# drives that cell's input, swapped for delay cells. One cell alone was once
# enough; on the layout of run 39 it left the core skew at 0.800 ns, on the
# limit. $(1) copy, $(2) net
driver_line = awk -v net="$(1)" '/^ *sg13g2_/ {head = NR} index($$0, ".X(" net ")") {print head; exit}' $(FLAT_NETLIST)
slow_clock_cell = first=$$($(call driver_line,$(2))) && test -n "$$first" && \
  input=$$(awk -v at="$$first" 'NR >= at && match($$0, /\.A\([^)]*\)/) {print substr($$0, RSTART + 3, RLENGTH - 4); exit}' $(FLAT_NETLIST)) && \
  second=$$($(call driver_line,$$input)) && \
  awk -v a="$$first" -v b="$${second:-0}" '(NR == a || NR == b) {sub(/sg13g2_buf_[0-9]+/, "sg13g2_dlygate4sd3_1")} {print}' \
  $(FLAT_NETLIST) > $(1) && ! cmp -s $(1) $(FLAT_NETLIST)

# Top net on the clock pin of the last partition
stage_clock_net = $(shell sed -n 's/^ *sic_stage $(lastword $(FLAT_PARTITIONS)) (\.clk(\([^)]*\)).*/\1/p' $(FLAT_TOP_NETLIST))

check-timing-negative:
	@rm -rf $(TIMING_NEGATIVE) && mkdir -p $(TIMING_NEGATIVE)/input
	@sed '/create_clock -name clk_core/s/-period 8.477/-period 7.0/' $(FLAT_SDC_func_slow) > $(TIMING_NEGATIVE)/input/short_period.sdc
	@sed 's/set_clock_uncertainty -hold 0.05/set_clock_uncertainty -hold 1.0/' $(FLAT_SDC_func_fast) > $(TIMING_NEGATIVE)/input/hold_margin.sdc
	@! cmp -s $(FLAT_SDC_func_slow) $(TIMING_NEGATIVE)/input/short_period.sdc
	@! cmp -s $(FLAT_SDC_func_fast) $(TIMING_NEGATIVE)/input/hold_margin.sdc
	@{ cat $(FLAT_STAGE_SDC_shift_fast); echo 'set_false_path -from [get_ports rst_n]'; } > $(TIMING_NEGATIVE)/input/stage_exception.sdc
	@awk '$$1 != "wire" && $$2 ~ /^\\$(lastword $(FLAT_PARTITIONS))\// {skip = 1} !skip {print} skip && /\);$$/ {skip = 0}' \
	  $(FLAT_NETLIST) > $(TIMING_NEGATIVE)/input/partition_missing.v
	@! cmp -s $(FLAT_NETLIST) $(TIMING_NEGATIVE)/input/partition_missing.v
	@$(call timing_expect_fault,setup,check-flat-timing,negative slack in func at slow,\
	  FLAT_MODES=func FLAT_CORNERS=slow FLAT_SDC_func_slow=$(TIMING_NEGATIVE)/input/short_period.sdc)
	@$(call timing_expect_fault,hold,check-flat-timing,negative slack in func at fast,\
	  FLAT_MODES=func FLAT_CORNERS=fast FLAT_SDC_func_fast=$(TIMING_NEGATIVE)/input/hold_margin.sdc)
	@$(call timing_expect_fault,missing,check-flat-timing,missing input: $(TIMING_NEGATIVE)/input/final.spef,\
	  FLAT_MODES=shift FLAT_CORNERS=slow FLAT_SPEF_slow=$(TIMING_NEGATIVE)/input/final.spef)
	@$(call timing_expect_fault,corner,check-flat-timing,parasitics of corner fast in a slow session,\
	  FLAT_MODES=func FLAT_CORNERS=slow FLAT_SPEF_slow=$(FLAT_SPEF_fast))
	@$(call timing_expect_fault,partition,check-flat-timing,no cell of partition $(lastword $(FLAT_PARTITIONS)) in the flat netlist,\
	  FLAT_MODES=func FLAT_CORNERS=typ FLAT_NETLIST=$(TIMING_NEGATIVE)/input/partition_missing.v)
	@$(call timing_expect_fault,exception,check-flat-timing,partition SDC holds set_false_path,\
	  FLAT_MODES=shift FLAT_CORNERS=fast FLAT_STAGE_SDC_shift_fast=$(TIMING_NEGATIVE)/input/stage_exception.sdc)
	@$(call slow_clock_cell,$(TIMING_NEGATIVE)/input/slow_leaf.v,$(stage_clock_net))
	@$(call timing_expect_fault,skew,check-clocks,core skew over the limit at slow,\
	  CLOCK_CORNERS=slow FLAT_NETLIST=$(TIMING_NEGATIVE)/input/slow_leaf.v)
	@$(call timing_expect_fault,insertion,check-clocks,core insertion over the limit at slow,\
	  CLOCK_CORNERS=slow CLOCK_INSERTION_LIMIT=4.0)
	@$(call slow_clock_cell,$(TIMING_NEGATIVE)/input/slow_forward.v,$(CLOCK_FORWARDED))
	@$(call timing_expect_fault,forwarded,check-clocks,clk_axi_out to AXI registers over the limit at slow,\
	  CLOCK_CORNERS=slow FLAT_NETLIST=$(TIMING_NEGATIVE)/input/slow_forward.v)
	@# Delay cells in place of the leaf driver of an AXI port register and the
	@# buffer before it, as a gate on that branch below the tap would add
	@net=$$(awk 'index($$0, "u_register_file.axi_rdata[0]$$") {on = 1} \
	    on && match($$0, /[.]CLK[(][^)]*[)]/) {print substr($$0, RSTART + 5, RLENGTH - 6); exit}' $(FLAT_NETLIST)) \
	  && test -n "$$net" && $(call slow_clock_cell,$(TIMING_NEGATIVE)/input/gated_port.v,$$net)
	@$(call timing_expect_fault,gated,check-clocks,clk_axi_out to AXI registers over the limit at slow,\
	  CLOCK_CORNERS=slow FLAT_NETLIST=$(TIMING_NEGATIVE)/input/gated_port.v)
	@$(call timing_expect_fault,registers,check-clocks,core registers: ,\
	  CLOCK_CORNERS=slow CLOCK_CORE=clk_mdmn)
	@# Flat results of the good run, with func at fast taken from the hold case's
	@# constraints, which hold 1 ns of uncertainty in place of 0.05 ns
	@mkdir -p $(TIMING_NEGATIVE)/signoff && cp -r $(FLAT_TIMING_OUT) $(TIMING_NEGATIVE)/signoff/ \
	  && cp $(TIMING_NEGATIVE)/hold/flat/flat_func_fast.txt $(TIMING_NEGATIVE)/signoff/flat/
	@( ! $(MAKE) --no-print-directory check-flat-signoff TIMING_OUT=$(TIMING_NEGATIVE)/signoff > $(TIMING_NEGATIVE)/signoff.log 2>&1 ) \
	  && grep -q '^func   fast   hold .* FAIL$$' $(TIMING_NEGATIVE)/signoff.log \
	  && echo "failed as expected, signoff: func hold at fast off the sign-off's" \
	  || { echo "did not fail as expected, signoff"; tail -20 $(TIMING_NEGATIVE)/signoff.log; false; }

# ----------------------------------------------------------------------------
# Core and AXI resets as they assert
# ----------------------------------------------------------------------------
RESET_TIMING_OUT := $(TIMING_OUT)/reset
RESET_CORNERS    ?= slow fast
RESET_SOURCES    ?= u_clock_reset.u_core_reset_sync.stages*/Q u_clock_reset.u_register_core_reset_sync.stages*/Q \
                    u_clock_reset.u_north_core_reset_sync.stages*/Q u_clock_reset.u_south_core_reset_sync.stages*/Q \
                    u_clock_reset.u_axi_reset_sync.stages*/Q u_clock_reset.axi_word_reset_n*/Q \
                    u_clock_reset.u_mdms_seen_sync.q*/Q
RESET_CLEARS     ?= status_*/RESET_B u_north_spine.core_ready*/RESET_B u_register_file.write_ready*/RESET_B
RESET_TARGETS    ?= u_register_file.*/D

.PHONY: check-reset-assertion
check-reset-assertion: override THREADS := $(TIMING_THREADS)
check-reset-assertion: LAYOUT_TOOL := timeout $(TIMING_TIME_OUT) $(LAYOUT_TOOL)
check-reset-assertion:
	@rm -rf $(RESET_TIMING_OUT) && mkdir -p $(RESET_TIMING_OUT)
	@status=0; \
	$(foreach corner,$(RESET_CORNERS),RESET_SOURCES='$(RESET_SOURCES)' RESET_CLEARS='$(RESET_CLEARS)' \
	  RESET_TARGETS='$(RESET_TARGETS)' $(call flat_session,checks/reset_assertion.tcl,func,$(corner),$(RESET_TIMING_OUT)) || status=1;) \
	printf '%-6s %-5s %-5s %8s %8s  %s\n' mode corner check "slack" result "worst endpoint"; \
	$(foreach corner,$(RESET_CORNERS),\
	  $(call flat_rows,$(RESET_TIMING_OUT)/reset_func_$(corner).txt,1,$(RESET_TIMING_OUT)/reset_assertion_func_$(corner).log)) \
	echo "slack in ns through the clear pins, limit 0; paths in $(RESET_TIMING_OUT)"; \
	exit $$status

# A clock period that the paths through the clears cannot meet, and clear pins
# that reach no register of the register file
.PHONY: check-reset-assertion-negative
check-reset-assertion-negative:
	@rm -rf $(RESET_TIMING_OUT)_negative && mkdir -p $(RESET_TIMING_OUT)_negative
	@sed '/create_clock -name clk_core/s/-period 8.477/-period 4.0/' $(FLAT_SDC_func_slow) > $(RESET_TIMING_OUT)_negative/short_period.sdc
	@! cmp -s $(FLAT_SDC_func_slow) $(RESET_TIMING_OUT)_negative/short_period.sdc
	@( ! $(MAKE) --no-print-directory check-reset-assertion RESET_CORNERS=slow TIMING_OUT=$(RESET_TIMING_OUT)_negative/period \
	    FLAT_SDC_func_slow=$(RESET_TIMING_OUT)_negative/short_period.sdc ) > $(RESET_TIMING_OUT)_negative/period.log 2>&1
	@grep -q 'FLAT-FAULT negative slack in func at slow from the reset sources' $(RESET_TIMING_OUT)_negative/period.log
	@echo "failed as expected: period: negative slack through the clears"
	@( ! $(MAKE) --no-print-directory check-reset-assertion RESET_CORNERS=slow TIMING_OUT=$(RESET_TIMING_OUT)_negative/clears \
	    RESET_CLEARS='u_stage0/*/RESET_B' ) > $(RESET_TIMING_OUT)_negative/clears.log 2>&1
	@grep -q 'FLAT-FAULT no path from the reset sources through a clear pin into the register file' $(RESET_TIMING_OUT)_negative/clears.log
	@echo "failed as expected: clears: no path through a clear pin"
