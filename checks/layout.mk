# ============================================================================
# layout.mk  Utilization, clock gates, PLL keep-out and supply
# ============================================================================

# The checks read the routed results as they stand and build nothing, so a
# missing input stops them instead of starting a layout stage.
LAYOUT_CHECKS    ?= build/checks/layout
LAYOUT_NEGATIVE  := build/checks/layout/negative
LAYOUT_TOP_BUILD ?= build/monowai_sic
LAYOUT_THREADS   := 4

UTIL_DEF         ?= $(STAGE_BUILD)/final.def
UTIL_LEFS        ?= $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
UTIL_MACROS      := 4
UTIL_HALO        := $(shell sed -n 's/^set fp_macro_halo *//p' flow/sic_stage.cfg)

PLL_DEF          ?= $(LAYOUT_TOP_BUILD)/final.def
PLL_TOP_LEFS     ?= $(TECH_LEF) $(CELL_LEF) $(STAGE_VIEWS)/sic_stage.lef views/sic_pll.lef

GATE_DEF         ?= $(STAGE_BUILD)/final.def
GATE_LEFS        ?= $(UTIL_LEFS)
GATE_REACH_UM    := $(shell sed -n 's/^set cts_cluster_diameter *//p' flow/sic_stage.cfg)

# $(1) files that must exist and not be empty
layout_inputs = for file in $(1); do test -s $$file || { echo "missing input $$file"; exit 1; }; done

.PHONY: check-utilization check-pll check-pll-keepout check-pll-supply
.PHONY: check-utilization-negative check-pll-negative

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------
check-utilization:
	@mkdir -p $(LAYOUT_CHECKS) && rm -f $(LAYOUT_CHECKS)/utilization.txt
	@$(call layout_inputs,$(UTIL_DEF) $(UTIL_LEFS))
	$(PYTHON) checks/util_partition.py --def $(UTIL_DEF) --lef $(UTIL_LEFS) --macros $(UTIL_MACROS) \
	  --halo $(UTIL_HALO) --report $(LAYOUT_CHECKS)/utilization.txt

# ----------------------------------------------------------------------------
# Inferred clock gates of the partition
# ----------------------------------------------------------------------------
# Each gate drives one leaf buffer, which drives register clock pins alone,
# and both stand within a cluster's span of their bank's centre.
.PHONY: check-gate-placement check-gate-placement-negative
check-gate-placement: THREADS := $(LAYOUT_THREADS)
check-gate-placement:
	@mkdir -p $(LAYOUT_CHECKS) && rm -f $(LAYOUT_CHECKS)/gate_placement.*
	@$(call layout_inputs,$(GATE_DEF) $(GATE_LEFS))
	GATE_DESIGN=$(GATE_DEF) GATE_LEFS="$(GATE_LEFS)" GATE_REPORT=$(LAYOUT_CHECKS)/gate_placement.txt \
	GATE_MASTERS=sg13g2_slgcp_1 GATE_LEAF_MASTERS="sg13g2_buf_4 sg13g2_buf_8" GATE_KEPT='*.u_cell' \
	GATE_REACH_UM=$(GATE_REACH_UM) $(call layout,checks/gate_placement.tcl,$(LAYOUT_CHECKS)/gate_placement.log)
	@tail -1 $(LAYOUT_CHECKS)/gate_placement.txt

# The first inferred gate moved 300 um east of its bank
check-gate-placement-negative:
	rm -rf $(LAYOUT_NEGATIVE)/gate_* && mkdir -p $(LAYOUT_NEGATIVE)
	@$(call layout_inputs,$(GATE_DEF))
	awk '!moved && /^ *- clockgate\$$_1 sg13g2_slgcp_1 / && match($$0, /\( [0-9]+ [0-9]+ \)/) \
	       {split(substr($$0, RSTART + 2, RLENGTH - 4), at, " "); \
	        $$0 = substr($$0, 1, RSTART - 1) "( " at[1] + 300000 " " at[2] " )" substr($$0, RSTART + RLENGTH); moved = 1} \
	     {print} END {if (!moved) exit 1}' $(GATE_DEF) > $(LAYOUT_NEGATIVE)/gate_moved.def
	$(call layout_expect_fail,gate_moved,gate_placement.txt,GATE-FAULT gate clockgate.*_1 stands,\
	  check-gate-placement GATE_DEF=$(LAYOUT_NEGATIVE)/gate_moved.def)

# ----------------------------------------------------------------------------
# PLL keep-out and own supply
# ----------------------------------------------------------------------------
# Both parts run even when the first fails, so that the drop is reported.
check-pll:
	@status=0; \
	$(MAKE) --no-print-directory check-pll-keepout || status=1; \
	$(MAKE) --no-print-directory check-pll-supply || status=1; \
	exit $$status

check-pll-keepout: THREADS := $(LAYOUT_THREADS)
check-pll-keepout:
	@mkdir -p $(LAYOUT_CHECKS) && rm -f $(LAYOUT_CHECKS)/pll_keepout.*
	@$(call layout_inputs,$(PLL_DEF) $(PLL_TOP_LEFS))
	PLL_DESIGN=$(PLL_DEF) PLL_LEFS="$(PLL_TOP_LEFS)" PLL_REPORT=$(LAYOUT_CHECKS)/pll_keepout.txt \
	  $(call layout,checks/pll_keepout.tcl,$(LAYOUT_CHECKS)/pll_keepout.log)
	@tail -1 $(LAYOUT_CHECKS)/pll_keepout.txt

check-pll-supply: THREADS := $(LAYOUT_THREADS)
check-pll-supply:
	@rm -rf $(LAYOUT_CHECKS)/pll_supply* && mkdir -p $(LAYOUT_CHECKS)/pll_supply
	@$(call layout_inputs,$(PLL_DEF) $(PLL_TOP_LEFS))
	PLL_DESIGN=$(PLL_DEF) PLL_LEFS="$(PLL_TOP_LEFS)" PLL_OUT=$(LAYOUT_CHECKS)/pll_supply \
	  $(call layout,checks/pll_supply.tcl,$(LAYOUT_CHECKS)/pll_supply/analysis.log)
	$(PYTHON) checks/pll_supply.py --log $(LAYOUT_CHECKS)/pll_supply/analysis.log \
	  --out $(LAYOUT_CHECKS)/pll_supply --report $(LAYOUT_CHECKS)/pll_supply.txt

# ----------------------------------------------------------------------------
# Each check once on a bad input
# ----------------------------------------------------------------------------
# $(1) case, $(2) file of the case that must hold $(3) once the check has
# failed, $(4) arguments of the check for make
layout_expect_fail = ! $(MAKE) --no-print-directory $(4) LAYOUT_CHECKS=$(LAYOUT_NEGATIVE)/$(1) \
                       > $(LAYOUT_NEGATIVE)/$(1).log 2>&1 \
                     && grep -q -e '$(3)' $(LAYOUT_NEGATIVE)/$(1)/$(2) \
                     && echo "failed as expected ($(1)): $(3)"

check-utilization-negative:
	rm -rf $(LAYOUT_NEGATIVE)/util_* && mkdir -p $(LAYOUT_NEGATIVE)
	@$(call layout_inputs,$(UTIL_DEF))
	awk 'NR == FNR {if (/^COMPONENTS/) on = 1; else if (/^END COMPONENTS/) on = 0; \
	       else if (on && $$3 ~ /^sg13g2_(dfrbp|sdfrbp)/) extra++; next} \
	     /^COMPONENTS/ {print "COMPONENTS", $$2 + extra, ";"; on = 1; next} \
	     /^END COMPONENTS/ {on = 0} \
	     {print} \
	     on && $$3 ~ /^sg13g2_(dfrbp|sdfrbp)/ {sub(/^ *- [^ ]+/, "&_extra"); print}' \
	  $(UTIL_DEF) $(UTIL_DEF) > $(LAYOUT_NEGATIVE)/util_extra_cells.def
	$(call layout_expect_fail,util_extra_cells,utilization.txt,^result *FAIL,\
	  check-utilization UTIL_DEF=$(LAYOUT_NEGATIVE)/util_extra_cells.def)
	awk 'NR == FNR {if (/^COMPONENTS/) on = 1; else if (/^END COMPONENTS/) on = 0; \
	       else if (on && /^ *- / && $$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_(fill|decap)/ && ++logic % 20 == 0) dropped++; next} \
	     /^COMPONENTS/ {print "COMPONENTS", $$2 - dropped, ";"; on = 1; next} \
	     /^END COMPONENTS/ {on = 0} \
	     on && /^ *- / && $$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_(fill|decap)/ && ++seen % 20 == 0 {skip = 1} \
	     skip {if (/;[ \t]*$$/) skip = 0; next} \
	     {print}' \
	  $(UTIL_DEF) $(UTIL_DEF) > $(LAYOUT_NEGATIVE)/util_fewer_cells.def
	$(call layout_expect_fail,util_fewer_cells,utilization.txt,^result *FAIL,\
	  check-utilization UTIL_DEF=$(LAYOUT_NEGATIVE)/util_fewer_cells.def)
	awk '/^END COMPONENTS/ {dropped = 1} /^ *- / && !dropped && ++seen == 1000 {next} {print}' \
	  $(UTIL_DEF) > $(LAYOUT_NEGATIVE)/util_short.def
	$(call layout_expect_fail,util_short,utilization.txt,ERROR DEF declares,\
	  check-utilization UTIL_DEF=$(LAYOUT_NEGATIVE)/util_short.def)
	$(call layout_expect_fail,util_no_sram_lef,utilization.txt,ERROR .* which no LEF defines,\
	  check-utilization UTIL_LEFS="$(TECH_LEF) $(CELL_LEF)")
	$(call layout_expect_fail,util_missing,../util_missing.log,missing input $(LAYOUT_NEGATIVE)/none.def,\
	  check-utilization UTIL_DEF=$(LAYOUT_NEGATIVE)/none.def)

check-pll-negative:
	rm -rf $(LAYOUT_NEGATIVE)/pll_* && mkdir -p $(LAYOUT_NEGATIVE)
	@$(call layout_inputs,$(PLL_DEF))
	sed -E '/^ *- u_clock_reset\.u_core_mux\.u_cell /s/(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/\1 ( 100320 627480 )/' \
	  $(PLL_DEF) > $(LAYOUT_NEGATIVE)/pll_cell.def
	$(call layout_expect_fail,pll_cell,pll_keepout.txt,fault   cell u_clock_reset.u_core_mux.u_cell .* at (100.320$(comma) 627.480),\
	  check-pll-keepout PLL_DEF=$(LAYOUT_NEGATIVE)/pll_cell.def)
	sed -E '/^ *- VDDPLL \(/,/;/s/\( 0 ([0-9]+) \) \( [0-9]+ [0-9]+ \)/( 0 \1 ) ( 400000 \1 )/' \
	  $(PLL_DEF) > $(LAYOUT_NEGATIVE)/pll_joined.def
	$(call layout_expect_fail,pll_joined,pll_keepout.txt,fault   VDDPLL special wire on TopMetal1 .* lies outside the path,\
	  check-pll-keepout PLL_DEF=$(LAYOUT_NEGATIVE)/pll_joined.def)
	grep -q -e 'fault   net VDD .* touches VDDPLL' $(LAYOUT_NEGATIVE)/pll_joined/pll_keepout.txt
	@echo "failed as expected (pll_joined): VDD touches VDDPLL"
	$(call layout_expect_fail,pll_none,pll_keepout.log,PLL-ERROR 0 instances of sic_pll,\
	  check-pll-keepout PLL_DEF=$(STAGE_BUILD)/6_route.odb)
	$(call layout_expect_fail,pll_missing,../pll_missing.log,missing input $(LAYOUT_NEGATIVE)/none.def,\
	  check-pll PLL_DEF=$(LAYOUT_NEGATIVE)/none.def)
	sed -E '/^ *- VDDPLL \(/,/;/s/ROUTED TopMetal1 [0-9]+ /ROUTED TopMetal1 50 /' \
	  $(PLL_DEF) > $(LAYOUT_NEGATIVE)/pll_narrow.def
	$(call layout_expect_fail,pll_narrow,pll_supply.txt,^VDDPLL .*FAIL,\
	  check-pll-supply PLL_DEF=$(LAYOUT_NEGATIVE)/pll_narrow.def)
	sed -E '/^ *- VSSPLL \(/,/;/s/\+ ROUTED .*;/;/' $(PLL_DEF) > $(LAYOUT_NEGATIVE)/pll_open.def
	$(call layout_expect_fail,pll_open,pll_supply/analysis.log,ERROR PSM-0069,\
	  check-pll-supply PLL_DEF=$(LAYOUT_NEGATIVE)/pll_open.def)
	mkdir -p $(LAYOUT_NEGATIVE)/pll_unparsed
	cp -r $(LAYOUT_NEGATIVE)/pll_narrow/pll_supply $(LAYOUT_NEGATIVE)/pll_unparsed/
	sed -i '/^Worstcase IR drop/d' $(LAYOUT_NEGATIVE)/pll_unparsed/pll_supply/analysis.log
	! $(PYTHON) checks/pll_supply.py --log $(LAYOUT_NEGATIVE)/pll_unparsed/pll_supply/analysis.log \
	  --out $(LAYOUT_NEGATIVE)/pll_unparsed/pll_supply --report $(LAYOUT_NEGATIVE)/pll_unparsed/pll_supply.txt
	grep -q 'ERROR IR report of VDDPLL lacks drop' $(LAYOUT_NEGATIVE)/pll_unparsed/pll_supply.txt
	@echo "failed as expected (pll_unparsed): IR report of VDDPLL lacks drop"

# ----------------------------------------------------------------------------
# Floorplan targets of both routed levels
# ----------------------------------------------------------------------------
FLOORPLAN_LEFS_sic_stage   = $(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
FLOORPLAN_LEFS_monowai_sic = $(CELL_LEF) $(STAGE_VIEWS)/sic_stage.lef views/sic_pll.lef

.PHONY: check-floorplan
check-floorplan:
	@$(call layout_inputs,build/sic_stage/final.def build/monowai_sic/final.def \
	  build/sic_stage/scan_chains.txt build/monowai_sic/scan_chains.txt)
	$(PYTHON) flow/check_floorplan.py --level sic_stage --def build/sic_stage/final.def --settings flow/sic_stage.cfg \
	  --chains build/sic_stage/scan_chains.txt --lef $(FLOORPLAN_LEFS_sic_stage)
	$(PYTHON) flow/check_floorplan.py --level monowai_sic --def build/monowai_sic/final.def --settings flow/monowai_sic.cfg \
	  --chains build/monowai_sic/scan_chains.txt --lef $(FLOORPLAN_LEFS_monowai_sic)
