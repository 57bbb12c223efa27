# ============================================================================
# eco.mk  Metal revision 02 of the top as an ECO on release 1.3
# ============================================================================

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The frozen sources are copied and patched in build/, and never edited in
# place, so that make still rebuilds release 1.3 from them.
ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN  := rtl tb model checks/four_state_tb.sv checks/four_state.py

$(ECO_SRC)/.patched: $(call stamp,$(ECO_PATCHES) $(shell find $(ECO_FROZEN) -type f))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/checks
	cp -r rtl tb model $(ECO_SRC)/
	cp checks/four_state_tb.sv checks/four_state.py $(ECO_SRC)/checks/
	for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$file || exit 1; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.patched

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------
# The resynthesized netlist is the reference of the ECO's equivalence. It uses
# the frozen partition's views, which its rules never name as prerequisites,
# so that no ECO target rebuilds the partition.
ECO_BUILD := build/monowai_sic_eco
ECO_RTL    = $(filter-out %/sic_pll_model.sv,$(wildcard $(ECO_SRC)/rtl/common/*.sv $(ECO_SRC)/rtl/stage/*.sv $(ECO_SRC)/rtl/top/*.sv))
ECO_LIBS  := $(CELL_LIB_slow) $(STAGE_VIEWS)/sic_stage_slow.lib views/sic_pll_slow.lib
ECO_LEFS  := $(TECH_LEF) $(CELL_LEF) $(STAGE_VIEWS)/sic_stage.lef views/sic_pll.lef

$(ECO_BUILD)/synth.v: $(call stamp,$(ECO_SRC)/.patched constraints/monowai_sic_func.sdc flow/monowai_sic.cfg tools/synth.tcl views/sic_pll.lef)
	@mkdir -p $(ECO_BUILD)/logs
	FLOW_CFG=flow/monowai_sic.cfg SYNTH_TOP=monowai_sic SYNTH_OUT=$(ECO_BUILD) SYNTH_SDC=constraints/monowai_sic_func.sdc \
	SYNTH_BLACKBOXES="sic_stage sic_pll" SYNTH_RTL="$(ECO_RTL)" SYNTH_LIBS="$(ECO_LIBS)" SYNTH_LEFS="$(ECO_LEFS)" \
	$(call synth,$(ECO_BUILD)/logs/1_synth.log)
	@grep -E '^ +[0-9]+ +[0-9.]+ cells' $(ECO_BUILD)/synth_stat.txt

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Metal change on the routed and filled top of release 1.3
# ----------------------------------------------------------------------------
ECO_START      ?= build/monowai_sic/8_fill.odb
ECO_START_V    ?= build/monowai_sic/final.v
ECO_START_DEF  ?= build/monowai_sic/final.def
ECO_START_SPARES ?= build/monowai_sic/spares.txt
ECO_MASKS      := Metal1 Via1 Metal2 Via2 Metal3
ECO_CFG        := flow/monowai_sic_eco.cfg
ECO_MACRO_LEFS := $(STAGE_VIEWS)/sic_stage.lef views/sic_pll.lef
eco_libs        = $(CELL_LIB_$(1)) $(STAGE_VIEWS)/sic_stage_$(1).lib views/sic_pll_$(1).lib
eco_layout      = LEVEL=monowai_sic FLOW_CFG=$(ECO_CFG) BUILD_DIR=$(ECO_BUILD) SDC_FILE=constraints/monowai_sic_func.sdc \
                  MACRO_LEFS="$(ECO_MACRO_LEFS)" LIB_FILES="$(call eco_libs,slow)" $(call layout,$(1),$(2))

ECO_SCRIPTS := flow/metal_eco.tcl flow/eco_route.tcl flow/metal_eco_finish.tcl flow/eco_points.py flow/eco_route.py \
               flow/check_spares_used.tcl flow/check_spares.tcl \
               flow/eco_diff.py flow/common.tcl flow/fill_shapes.tcl flow/check_supplies.tcl

# Taps proved, gates put on spares and fill cleared; the changed nets routed
# with every other net held; their wiring put into the edited database, fill
# drawn again and the change compared with the start.
$(ECO_BUILD)/8_fill.odb: $(call stamp,$(ECO_START) $(ECO_START_V) $(ECO_CFG) flow/monowai_sic.cfg $(ECO_SCRIPTS) views/sic_pll.lef)
	@mkdir -p $(ECO_BUILD)/logs
	$(PYTHON) flow/eco_points.py --netlist $(ECO_START_V) --liberty $(CELL_LIB_typ) --max-sources 16 --taps $(ECO_CFG) \
	  > $(ECO_BUILD)/logs/9_taps.log || (cat $(ECO_BUILD)/logs/9_taps.log; false)
	ECO_START=$(ECO_START) $(call eco_layout,flow/metal_eco.tcl,$(ECO_BUILD)/logs/9_metal_eco.log)
	$(PYTHON) flow/eco_route.py hold --def $(ECO_BUILD)/eco_edit.def --changed $(ECO_BUILD)/eco_nets.txt \
	  --moved $(ECO_BUILD)/eco_moved.txt --lef $(TECH_LEF) --cells $(CELL_LEF) --out $(ECO_BUILD)/eco_held.def
	ECO_HELD_DEF=$(ECO_BUILD)/eco_held.def $(call eco_layout,flow/eco_route.tcl,$(ECO_BUILD)/logs/9_eco_route.log)
	$(PYTHON) flow/eco_route.py wires --routed $(ECO_BUILD)/eco_route.def --changed $(ECO_BUILD)/eco_nets.txt \
	  --out $(ECO_BUILD)/eco_wires.tcl
	ECO_SPARES=$(ECO_START_SPARES) $(call eco_layout,flow/metal_eco_finish.tcl,$(ECO_BUILD)/logs/9_metal_eco_finish.log)
	@printf "%-40s %s\n" "router violations, whole layout" "$$(grep -c '^violation type' $(ECO_BUILD)/metal_eco_drc.rpt || true)" \
	  >> $(ECO_BUILD)/metal_eco_finish_report.txt
	@cat $(ECO_BUILD)/metal_eco_report.txt $(ECO_BUILD)/metal_eco_finish_report.txt
	$(PYTHON) flow/eco_diff.py --start $(ECO_START_DEF) --final $(ECO_BUILD)/final.def --report $(ECO_BUILD)/eco_diff.txt \
	  --allowed $(ECO_MASKS)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/8_fill.odb

# ----------------------------------------------------------------------------
# GDS, parasitics, timing and views of the changed top
# ----------------------------------------------------------------------------
# The frozen flow's scripts, run on the ECO's database with its settings
eco_env = LEVEL=monowai_sic FLOW_CFG=$(ECO_CFG) BUILD_DIR=$(ECO_BUILD) SDC_FILE=constraints/monowai_sic_func.sdc \
          MACRO_LEFS="$(ECO_MACRO_LEFS)"

$(ECO_BUILD)/final.gds: $(call stamp,$(ECO_BUILD)/final.def flow/gds.py flow/settings.py)
	$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/final.def --lyt $(PLATFORM)/sg13g2.lyt --top monowai_sic \
	  --lef $(TECH_LEF) $(CELL_LEF) $(ECO_MACRO_LEFS) --gds $(CELL_GDS) $(STAGE_BUILD)/final.gds \
	  --outline $(shell sed -n 's/^set gds_outline_cells *{\(.*\)}/\1/p' flow/monowai_sic.cfg) \
	  --out $@ > $(ECO_BUILD)/logs/9_gds.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/9_gds.log; false)
	@tail -1 $(ECO_BUILD)/logs/9_gds.log

$(ECO_BUILD)/parasitics/slow.spef: $(call stamp,$(ECO_BUILD)/final.def flow/extract.tcl flow/fill_shapes.tcl flow/common.tcl)
	$(eco_env) LIB_FILES="$(call eco_libs,slow)" $(call extract,$(ECO_BUILD)/final.def,$(ECO_BUILD)/parasitics,$(ECO_BUILD)/logs/9_extract.log,none)

$(ECO_BUILD)/fill_parasitics/slow.spef: $(call stamp,$(ECO_BUILD)/final.def flow/extract.tcl flow/fill_shapes.tcl flow/common.tcl)
	$(eco_env) LIB_FILES="$(call eco_libs,slow)" $(call extract,$(ECO_BUILD)/final.def,$(ECO_BUILD)/fill_parasitics,$(ECO_BUILD)/logs/9_extract_fill.log,ground)

$(foreach corner,typ fast,$(ECO_BUILD)/parasitics/$(corner).spef): $(ECO_BUILD)/parasitics/slow.spef ;
$(foreach corner,typ fast,$(ECO_BUILD)/fill_parasitics/$(corner).spef): $(ECO_BUILD)/fill_parasitics/slow.spef ;

ECO_TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(mode)_$(corner)))

# $(1) parasitics folder, $(2) output folder, $(3) mode_corner
eco_timing_run = $(eco_env) TIMING_ODB=$(ECO_BUILD)/8_fill.odb TIMING_MODE=$(firstword $(subst _, ,$(3))) \
  CORNER=$(lastword $(subst _, ,$(3))) TIMING_SPEF=$(1)/$(lastword $(subst _, ,$(3))).spef TIMING_OUT=$(2) \
  LIB_FILES="$(call eco_libs,$(lastword $(subst _, ,$(3))))" $(call layout,flow/timing.tcl,$(2)/$(3).log)

$(ECO_BUILD)/timing/%.txt: $(call stamp,$(ECO_BUILD)/8_fill.odb $(ECO_BUILD)/parasitics/slow.spef flow/timing.tcl constraints/monowai_sic_func.sdc constraints/monowai_sic_shift.sdc)
	@mkdir -p $(ECO_BUILD)/timing
	$(call eco_timing_run,$(ECO_BUILD)/parasitics,$(ECO_BUILD)/timing,$*)

$(ECO_BUILD)/fill_timing/%.txt: $(call stamp,$(ECO_BUILD)/8_fill.odb $(ECO_BUILD)/fill_parasitics/slow.spef flow/timing.tcl constraints/monowai_sic_func.sdc constraints/monowai_sic_shift.sdc)
	@mkdir -p $(ECO_BUILD)/fill_timing
	$(call eco_timing_run,$(ECO_BUILD)/fill_parasitics,$(ECO_BUILD)/fill_timing,$*)

$(ECO_BUILD)/timing.txt: $(foreach run,$(ECO_TIMING_RUNS),$(ECO_BUILD)/timing/$(run).txt)
	@printf "%-8s %-6s %8s %8s\n" mode corner setup hold > $@
	@cat $^ >> $@
	@cat $@

$(ECO_BUILD)/fill_timing.txt: $(foreach run,$(ECO_TIMING_RUNS),$(ECO_BUILD)/fill_timing/$(run).txt)
	@printf "%-8s %-6s %8s %8s\n" mode corner setup hold > $@
	@cat $^ >> $@

$(ECO_BUILD)/views/monowai_sic_%.lib: $(call stamp,$(ECO_BUILD)/8_fill.odb $(ECO_BUILD)/parasitics/slow.spef flow/views.tcl)
	@mkdir -p $(ECO_BUILD)/views
	$(eco_env) CORNER=$* LIB_FILES="$(call eco_libs,$*)" $(call layout,flow/views.tcl,$(ECO_BUILD)/logs/9_views_$*.log)

$(ECO_BUILD)/views/monowai_sic.lef: $(ECO_BUILD)/views/monowai_sic_slow.lib

.PHONY: eco-layout eco-finish eco-timing
eco-layout: $(ECO_BUILD)/8_fill.odb
eco-finish: $(ECO_BUILD)/final.gds $(ECO_BUILD)/timing.txt $(ECO_BUILD)/fill_timing.txt \
            $(foreach corner,slow typ fast,$(ECO_BUILD)/views/monowai_sic_$(corner).lib)
eco-timing: $(ECO_BUILD)/timing.txt

# ----------------------------------------------------------------------------
# Hand-off views of release 1.4
# ----------------------------------------------------------------------------
# The changed top with release 1.3's partition. The patched sources and
# their synthesis come first, since the ECO's sign-off reads them.
ECO_HANDOFF       := build/handoff_eco
ECO_HANDOFF_VIEWS := handoff/revision02

.PHONY: eco-handoff eco-handoff-commit
eco-handoff: eco-synth eco-finish $(ECO_BUILD)/parasitics/slow.spef
	$(MAKE) handoff-files HANDOFF=$(ECO_HANDOFF) HANDOFF_TOP=$(ECO_BUILD)

# The committed manifest also says which views equal release 1.3's.
eco-handoff-commit:
	$(MAKE) handoff-commit HANDOFF=$(ECO_HANDOFF) HANDOFF_VIEWS=$(ECO_HANDOFF_VIEWS)
	awk 'NR == FNR {if (!/^#/) before[$$2] = $$1; next} !/^#/ {state[$$2 in before && before[$$2] == $$1 ? "equal" : "changed"] = \
	  state[$$2 in before && before[$$2] == $$1 ? "equal" : "changed"] " " $$2} \
	  END {print "# equal to release 1.3 (handoff/views/MANIFEST):" state["equal"]; print "# changed:" state["changed"]}' \
	  handoff/views/MANIFEST $(ECO_HANDOFF)/MANIFEST | fold -w 100 -s | sed '2,$$s/^\([^#]\)/#   \1/' >> $(ECO_HANDOFF_VIEWS)/MANIFEST

# ----------------------------------------------------------------------------
# The project's own checks on the changed top
# ----------------------------------------------------------------------------
# The frozen checks, pointed at the ECO's layout and hand-off views. Each
# runs even when an earlier one fails, and the target fails if any did.
ECO_CHECKS       := build/checks_eco
ECO_SIGNOFF_OUT  ?= build/signoff
ECO_CHECK_FLAGS   = FLAT_HANDOFF=$(ECO_HANDOFF) FLAT_SIGNOFF_TOP=$(ECO_SIGNOFF_OUT)/monowai_sic_eco \
                    FLAT_SIGNOFF_STAGE=$(ECO_SIGNOFF_OUT)/sic_stage TIMING_OUT=$(ECO_CHECKS)/timing \
                    LAYOUT_TOP_BUILD=$(ECO_BUILD) LAYOUT_CHECKS=$(ECO_CHECKS)/layout \
                    SIM_TOP_NETLIST=$(ECO_BUILD)/final.v SIM_CHECKS=$(ECO_CHECKS)/simulation \
                    DENSITY_OUT=$(ECO_CHECKS) DENSITY_GDS="monowai_sic=$(ECO_BUILD)/final.gds"
ECO_OWN_CHECKS   := check-flat-timing check-flat-signoff check-clocks check-pll check-scan-shift-monowai_sic report-density \
                    eco-mask-diff

# Every GDS layer of the changed top against release 1.3's, by XOR; only the
# drawing and fill of Metal1 to Metal3 and the cuts of Via1 and Via2 may
# differ.
ECO_GDS_LAYERS := 8/0 8/22 19/0 10/0 10/22 29/0 30/0 30/22
ECO_START_GDS  ?= build/monowai_sic/final.gds

.PHONY: eco-mask-diff
eco-mask-diff:
	@mkdir -p $(ECO_CHECKS)
	$(PYTHON_EXE) flow/mask_diff.py --before $(ECO_START_GDS) --after $(ECO_BUILD)/final.gds --top monowai_sic \
	  --allowed $(ECO_GDS_LAYERS) --threads 4 | tee $(ECO_CHECKS)/mask_diff.txt

.PHONY: eco-checks eco-check-fill-bound
eco-checks:
	@mkdir -p $(ECO_CHECKS); failed=""; \
	for check in $(ECO_OWN_CHECKS) eco-check-fill-bound eco-four-state; do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_FLAGS) > $(ECO_CHECKS)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  echo "$$check: $$(tail -1 $(ECO_CHECKS)/$$check.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco checks failed:$$failed"; exit 1; fi

eco-check-fill-bound: $(ECO_BUILD)/fill_timing.txt
	@echo "monowai_sic_eco, fill as ground wires:"; cat $<
	@$(call fill_bound_judge,$<) && echo "fill bound: every slack positive"

# ----------------------------------------------------------------------------
# The patched modules on the spare masters alone
# ----------------------------------------------------------------------------
# What resynthesis of each whole changed module would take from the spares,
# beside the 26 gates of the patch at its smallest point.
ECO_SPARE_MAP := $(ECO_BUILD)/spare_map

.PHONY: eco-spare-map
eco-spare-map: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_SPARE_MAP)
	@for module in sic_register_file sic_rot_meter; do \
	  FLOW_CFG=flow/monowai_sic.cfg SYNTH_OUT=$(ECO_SPARE_MAP) SYNTH_TOP=$$module SYNTH_LIB=$(CELL_LIB_slow) \
	  SYNTH_RTL="$(ECO_SRC)/rtl/common/sic_sync2.sv $(ECO_SRC)/rtl/top/$$module.sv" \
	  $(call synth_spares,$(ECO_SPARE_MAP)/$$module.log) || exit 1; \
	  echo "$$module on the spare masters:"; grep -E 'sg13g2_|cells' $(ECO_SPARE_MAP)/$${module}_cells.txt; \
	done

# ----------------------------------------------------------------------------
# Slew budget of the change's hops before routing
# ----------------------------------------------------------------------------
# The east end has no spare within 620 um: a hop from its meter's own flop
# is set against a hop on Metal5 and the spine clusters' buffers. The other
# hops are the change's own: its taps into the west clusters and each net
# between them, 300 um apart, with the driver's loads.
ECO_HOPS := east-meter-flop-to-south_15:sg13g2_sdfrbpq_1:sg13g2_sdfrbpq_1:4:620:Metal3 \
            east-meter-flop-to-south_15:sg13g2_sdfrbpq_1:sg13g2_sdfrbpq_1:4:620:Metal5 \
            south_15-buf_4-to-south_14:sg13g2_buf_4:sg13g2_buf_4:1:1241:Metal3 \
            south_15-inv_4-to-south_14:sg13g2_inv_4:sg13g2_inv_4:1:1241:Metal3 \
            post-latch-flag-to-west_03:sg13g2_sdfrbpq_1:sg13g2_dfrbpq_1:5:190:Metal3 \
            pre-latch-flag-to-west_02:sg13g2_sdfrbpq_1:sg13g2_dfrbpq_1:4:390:Metal3 \
            pre-window-flag-to-west_02:sg13g2_sdfrbpq_1:sg13g2_mux2_1:4:390:Metal3 \
            accept-term-to-west_02:sg13g2_nor2b_2:sg13g2_buf_4:7:230:Metal3 \
            accept-copy-west_02-to-west_03:sg13g2_buf_4:sg13g2_nand2_1:2:300:Metal3 \
            index-copy-west_03-to-west_02:sg13g2_buf_4:sg13g2_nand2_1:1:300:Metal3 \
            post-flag-west_03-to-west_02:sg13g2_mux2_1:sg13g2_mux2_1:2:300:Metal3 \
            post-read-next-west_03-to-west_02:sg13g2_nand2_2:sg13g2_buf_2:1:300:Metal3 \
            post-hold-buffer-west_02-to-west_03:sg13g2_buf_2:sg13g2_dfrbpq_1:1:300:Metal3

.PHONY: eco-hop-budget
eco-hop-budget:
	$(PYTHON) flow/hop_budget.py --liberty $(CELL_LIB_slow) --rc $(PLATFORM)/setRC.tcl $(addprefix --hop ,$(ECO_HOPS))

# ----------------------------------------------------------------------------
# Reach of the spare grid at each level of release 1.3
# ----------------------------------------------------------------------------
# Spares of the changed top by master and region, free and in use
.PHONY: eco-spares-table
eco-spares-table:
	@awk 'NR == FNR {if (!/^#/ && NF) used[$$2] = 1; next} !/^#/ && NF {count[$$4, $$1, ($$3 in used)]++; masters[$$4]} \
	  END {printf "%-18s", "master"; split("west north south", regions); \
	       for (r = 1; r <= 3; r++) printf " %6s free %6s used", regions[r], regions[r]; print ""; \
	       for (m in masters) {printf "%-18s", m; for (r = 1; r <= 3; r++) printf " %11d %11d", count[m, regions[r], 0], count[m, regions[r], 1]; print ""}}' \
	  $(ECO_BUILD)/spares_used.txt $(ECO_START_SPARES) | sort

.PHONY: eco-spare-reach
eco-spare-reach:
	@for level in sic_stage monowai_sic; do echo "$$level:"; \
	  $(PYTHON) flow/spare_reach.py --def build/$$level/final.def --spares build/$$level/spares.txt || exit 1; done

include eco/bench.mk

# ----------------------------------------------------------------------------
# The ECO's own checks once on bad inputs
# ----------------------------------------------------------------------------
# A tap claimed with the wrong function, a change compared against fewer
# masks than it drew, in the DEF and in the GDS, and a used spare listed off
# its place must each stop.
ECO_NEGATIVE := build/checks_eco/negative
ECO_NEGATIVE_CHECKS := eco-negative eco-bench-negative eco-bench-netlist-negative eco-four-state-negative

.PHONY: eco-negative
eco-negative:
	rm -rf $(ECO_NEGATIVE) && mkdir -p $(ECO_NEGATIVE)
	! $(PYTHON) flow/eco_points.py --netlist $(ECO_START_V) --liberty $(CELL_LIB_typ) --max-sources 16 \
	  --taps tests/cases/eco/taps_bad.cfg > $(ECO_NEGATIVE)/taps.log 2>&1
	grep -q 'TAP-FAULT _00426_ is not' $(ECO_NEGATIVE)/taps.log && echo "failed as expected: TAP-FAULT _00426_"
	! $(PYTHON) flow/eco_diff.py --start $(ECO_START_DEF) --final $(ECO_BUILD)/final.def --report $(ECO_NEGATIVE)/diff.txt \
	  --allowed Metal1 Via1 Metal2 Via2 > $(ECO_NEGATIVE)/diff.log 2>&1
	grep -q 'masks changed outside the allowed *Metal3' $(ECO_NEGATIVE)/diff.txt && echo "failed as expected: Metal3 outside the allowed"
	awk -v used="$$(awk '!/^#/ && NF {print $$2; exit}' $(ECO_BUILD)/spares_used.txt)" \
	  '!/^#/ && $$3 == used {$$5 = sprintf("%.3f", $$5 + 0.48)} {print}' $(ECO_START_SPARES) > $(ECO_NEGATIVE)/spares.txt
	! $(eco_env) LIB_FILES="$(call eco_libs,slow)" SPARES_ODB=$(ECO_BUILD)/8_fill.odb SPARES_LISTING=$(ECO_NEGATIVE)/spares.txt \
	  SPARES_USED=$(ECO_BUILD)/spares_used.txt BUILD_DIR=$(ECO_NEGATIVE) \
	  $(call layout,tests/cases/eco/spares_used_check.tcl,$(ECO_NEGATIVE)/spares.log)
	grep -q 'SPARE-FAULT used spare' $(ECO_NEGATIVE)/spares.log && echo "failed as expected: SPARE-FAULT used spare"
	! $(PYTHON_EXE) flow/mask_diff.py --before $(ECO_START_GDS) --after $(ECO_BUILD)/final.gds --top monowai_sic \
	  --allowed $(filter-out 30/0,$(ECO_GDS_LAYERS)) --threads 4 > $(ECO_NEGATIVE)/masks.log 2>&1
	grep -q 'MASK-FAULT layers differ outside the allowed: 30/0' $(ECO_NEGATIVE)/masks.log \
	  && echo "failed as expected: MASK-FAULT 30/0"

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------
# The routed top, and the new drawing of Metal1 to Metal3, Via1 and Via2 in
# red over the unchanged drawing in grey, in the west column between the
# clusters west_02 and west_03.
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.gds
	$(eco_env) PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_WIDTH=1000 PICTURE=$(ECO_BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(ECO_BUILD)/logs/picture_final.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/picture_final.log; false)
	$(PYTHON_EXE) flow/eco_picture.py --before $(ECO_START_GDS) --after $(ECO_BUILD)/final.gds --top monowai_sic \
	  --box 120 500 490 700 --layers 8/0 10/0 30/0 19/0 29/0 --out $(ECO_BUILD)/change.png --width 1400
