# ============================================================================
# Makefile  Implementation flow from RTL to placed layout
# ============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ----------------------------------------------------------------------------
# Level and folders
# ----------------------------------------------------------------------------
LEVEL    ?= sic_stage
THREADS  ?= 8
BUILD    ?= build/$(LEVEL)
CFG      ?= flow/$(LEVEL).cfg
SDC      ?= constraints/$(LEVEL)_func.sdc
STAMPS   := build/stamps
PYTHON   ?= python3
comma    := ,
space    := $(subst ,, )

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef

CELL_LIB_slow := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ  := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ  := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

# ----------------------------------------------------------------------------
# Sources and views of each level
# ----------------------------------------------------------------------------
STAGE_BUILD ?= build/sic_stage
STAGE_VIEWS := $(STAGE_BUILD)/views

ifeq ($(LEVEL),monowai_sic)
RTL         ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/stage/*.sv) $(wildcard rtl/top/*.sv)
BLACKBOXES  := sic_stage sic_pll
MACRO_LEFS  := $(STAGE_VIEWS)/sic_stage.lef views/sic_pll.lef
macro_libs   = $(STAGE_VIEWS)/sic_stage_$(1).lib views/sic_pll_$(1).lib
else
RTL         ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/stage/*.sv)
BLACKBOXES  :=
MACRO_LEFS  := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
macro_libs   = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$(SRAM_CORNER_$(1)).lib)
endif

# Standard cells first, because the first library sets the units.
libs = $(CELL_LIB_$(1)) $(call macro_libs,$(1))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage depends on the digests of its inputs, which change only with their
# content, so a rewritten but identical input reruns nothing.
stamp = $(patsubst %,$(STAMPS)/%.md5,$(filter-out /%,$(1)))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Environment of the stages
# ----------------------------------------------------------------------------
export LEVEL THREADS MACRO_LEFS
export FLOW_CFG   = $(CFG)
export BUILD_DIR  = $(BUILD)
export SDC_FILE   = $(SDC)
export LIB_FILES  = $(call libs,slow)
export LIB_FILES_slow = $(call libs,slow)
export LIB_FILES_typ  = $(call libs,typ)
export LIB_FILES_fast = $(call libs,fast)
export LIB_FILES_fillslow = $(call libs,slow)
export LIB_FILES_fillfast = $(call libs,fast)

LAYOUT_COMMON := flow/common.tcl flow/check_spares.tcl tools/layout_options.tcl $(CFG) $(filter-out /%,$(MACRO_LEFS))
sdc_misses     = ! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(BUILD)/synth.v: $(call stamp,$(RTL) $(SDC) $(CFG) tools/synth.tcl $(MACRO_LEFS) $(call macro_libs,slow))
	@mkdir -p $(BUILD)/logs
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(BUILD) SYNTH_SDC=$(SDC) SYNTH_BLACKBOXES="$(BLACKBOXES)" \
	SYNTH_RTL="$(RTL)" SYNTH_LIBS="$(call libs,slow)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	$(call synth,$(BUILD)/logs/1_synth.log)
	@grep -E '^ +[0-9]+ +[0-9.]+ cells' $(BUILD)/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan, macros, pins and scan flops
# ----------------------------------------------------------------------------
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/check_macros.tcl flow/scan_swap.tcl \
                    flow/macro_place.py flow/pins.py flow/settings.py

$(BUILD)/2_floorplan.odb: $(call stamp,$(BUILD)/synth.v $(LAYOUT_COMMON) $(FLOORPLAN_INPUTS))
	$(PYTHON) flow/macro_place.py --level $(LEVEL) --settings $(CFG) --stat $(BUILD)/synth_stat.txt \
	  --lef $(MACRO_LEFS) --tcl $(BUILD)/macros.tcl --json $(BUILD)/floorplan.json | tee $(BUILD)/floorplan.txt
	$(PYTHON) flow/pins.py --settings $(CFG) --netlist $(BUILD)/synth.v --top $(LEVEL) \
	  --floorplan $(BUILD)/floorplan.json --tcl $(BUILD)/pins.tcl | tee -a $(BUILD)/floorplan.txt
	$(call layout,flow/floorplan.tcl,$(BUILD)/logs/2_floorplan.log)

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
$(BUILD)/3_pdn.odb: $(call stamp,$(BUILD)/2_floorplan.odb $(LAYOUT_COMMON) flow/pdn.tcl flow/check_supplies.tcl)
	$(call layout,flow/pdn.tcl,$(BUILD)/logs/3_pdn.log)

# ----------------------------------------------------------------------------
# Placement with scan stitching
# ----------------------------------------------------------------------------
PLACE_INPUTS := flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_trace.tcl flow/check_supplies.tcl

$(BUILD)/4_place.odb: $(call stamp,$(BUILD)/3_pdn.odb $(LAYOUT_COMMON) $(SDC) $(PLACE_INPUTS))
	$(call layout,flow/place.tcl,$(BUILD)/logs/4_place.log)
	$(call sdc_misses,$(BUILD)/logs/4_place.log)
	@awk '/GRT-0096/ {on = 1} on && /^Total/ {printf "%-34s %s\n", "global route overflow (tracks)", $$NF; exit}' \
	  $(BUILD)/logs/4_place.log >> $(BUILD)/place_report.txt
	@awk '/^Net +:/ {net = $$3} /^Percentage drop/ {printf "%-34s %s\n", "static drop " net " (%)", $$4}' \
	  $(BUILD)/logs/4_place.log >> $(BUILD)/place_report.txt
	@cat $(BUILD)/place_report.txt

$(BUILD)/4_place.def: $(BUILD)/4_place.odb

$(BUILD)/place.png: $(call stamp,$(BUILD)/4_place.def flow/picture.tcl)
	PICTURE_DEF=$(BUILD)/4_place.def PICTURE_WIDTH=2000 PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/picture.log; false)

# ----------------------------------------------------------------------------
# Clock tree and repair in the slow and fast corners
# ----------------------------------------------------------------------------
MODE_SDCS := $(wildcard constraints/$(LEVEL)_*.sdc)
CTS_INPUTS := flow/cts.tcl flow/divider_tap.tcl flow/forward_clock.tcl \
              flow/scan_clock.tcl flow/check_supplies.tcl

$(BUILD)/5_cts.odb: $(call stamp,$(BUILD)/4_place.odb $(LAYOUT_COMMON) $(MODE_SDCS) $(CTS_INPUTS))
	CORNERS="slow fast" $(call layout,flow/cts.tcl,$(BUILD)/logs/5_cts.log)
	$(call sdc_misses,$(BUILD)/logs/5_cts.log)
	@cat $(BUILD)/cts_report.txt

# ----------------------------------------------------------------------------
# Routing, fill and the routed netlist
# ----------------------------------------------------------------------------
$(BUILD)/6_route.odb: $(call stamp,$(BUILD)/5_cts.odb $(LAYOUT_COMMON) $(MODE_SDCS) flow/route.tcl flow/check_supplies.tcl)
	CORNERS="slow fast" $(call layout,flow/route.tcl,$(BUILD)/logs/6_route.log)
	$(call sdc_misses,$(BUILD)/logs/6_route.log)
	@awk '/GRT-0096/ {on = 1} on && /^Total/ {printf "%-40s %s\n", "global route overflow (tracks)", $$NF; exit}' \
	  $(BUILD)/logs/6_route.log >> $(BUILD)/route_report.txt
	@printf "%-40s %s\n" "router violations" "$$(grep -c '^violation type' $(BUILD)/route_drc.rpt || true)" \
	  >> $(BUILD)/route_report.txt
	@cat $(BUILD)/route_report.txt

$(BUILD)/6_route.def: $(BUILD)/6_route.odb

# ----------------------------------------------------------------------------
# Extraction at the sign-off's RC corners
# ----------------------------------------------------------------------------
# The routed layout is extracted as it is and once more with the fill
# stage's shapes as ground wires, for the repair on it. The filled layout is
# extracted as the sign-off extracts it, and once more with its fill as
# ground wires for the bound of make check-fill-bound.
RC_CORNERS := slow typ fast
EXTRACT_INPUTS := $(LAYOUT_COMMON) flow/extract.tcl flow/fill_shapes.tcl
extract = EXTRACT_DEF=$(1) EXTRACT_DIR=$(2) EXTRACT_FILL=$(4) openroad -exit -no_splash flow/extract.tcl > $(3) 2>&1 \
          || (tail -20 $(3); false)

$(BUILD)/route_parasitics/slow.spef: $(call stamp,$(BUILD)/6_route.def $(EXTRACT_INPUTS))
	$(call extract,$(BUILD)/6_route.def,$(BUILD)/route_parasitics,$(BUILD)/logs/6_extract.log,none)

$(BUILD)/route_fill_parasitics/slow.spef: $(call stamp,$(BUILD)/6_route.def $(EXTRACT_INPUTS))
	$(call extract,$(BUILD)/6_route.def,$(BUILD)/route_fill_parasitics,$(BUILD)/logs/6_extract_fill.log,trial)

$(BUILD)/parasitics/slow.spef: $(call stamp,$(BUILD)/final.def $(EXTRACT_INPUTS))
	$(call extract,$(BUILD)/final.def,$(BUILD)/parasitics,$(BUILD)/logs/8_extract.log,none)

$(BUILD)/fill_parasitics/slow.spef: $(call stamp,$(BUILD)/final.def $(EXTRACT_INPUTS))
	$(call extract,$(BUILD)/final.def,$(BUILD)/fill_parasitics,$(BUILD)/logs/8_extract_fill.log,ground)

$(foreach corner,typ fast,$(BUILD)/route_parasitics/$(corner).spef): $(BUILD)/route_parasitics/slow.spef ;
$(foreach corner,typ fast,$(BUILD)/route_fill_parasitics/$(corner).spef): $(BUILD)/route_fill_parasitics/slow.spef ;
$(foreach corner,typ fast,$(BUILD)/parasitics/$(corner).spef): $(BUILD)/parasitics/slow.spef ;
$(foreach corner,typ fast,$(BUILD)/fill_parasitics/$(corner).spef): $(BUILD)/fill_parasitics/slow.spef ;

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------
ECO_PARASITICS := $(foreach corner,slow fast,$(BUILD)/route_parasitics/$(corner).spef $(BUILD)/route_fill_parasitics/$(corner).spef)

$(BUILD)/7_eco.odb: $(call stamp,$(BUILD)/6_route.odb $(ECO_PARASITICS) $(LAYOUT_COMMON) $(MODE_SDCS) flow/eco.tcl flow/check_supplies.tcl)
	CORNERS="slow fast fillslow fillfast" $(call layout,flow/eco.tcl,$(BUILD)/logs/7_eco.log)
	$(call sdc_misses,$(BUILD)/logs/7_eco.log)
	@printf "%-40s %s\n" "router violations" "$$(grep -c '^violation type' $(BUILD)/eco_drc.rpt || true)" \
	  >> $(BUILD)/eco_report.txt
	@cat $(BUILD)/eco_report.txt

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------
$(BUILD)/8_fill.odb: $(call stamp,$(BUILD)/7_eco.odb $(LAYOUT_COMMON) flow/fill.tcl flow/fill_shapes.tcl flow/check_supplies.tcl)
	$(call layout,flow/fill.tcl,$(BUILD)/logs/8_fill.log)
	@cat $(BUILD)/fill_report.txt

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/8_fill.odb

# ----------------------------------------------------------------------------
# Final timing, one mode and corner a session
# ----------------------------------------------------------------------------
TIMING_MODES := $(patsubst constraints/$(LEVEL)_%.sdc,%,$(MODE_SDCS))
TIMING_RUNS  := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(RC_CORNERS),$(mode)_$(corner)))

# $(1) parasitics folder, $(2) output folder, $(3) mode_corner
timing_run = TIMING_ODB=$(BUILD)/8_fill.odb TIMING_MODE=$(firstword $(subst _, ,$(3))) CORNER=$(lastword $(subst _, ,$(3))) \
  TIMING_SPEF=$(1)/$(lastword $(subst _, ,$(3))).spef TIMING_OUT=$(2) LIB_FILES="$(call libs,$(lastword $(subst _, ,$(3))))" \
  $(call layout,flow/timing.tcl,$(2)/$(3).log)

$(BUILD)/timing/%.txt: $(call stamp,$(BUILD)/8_fill.odb $(BUILD)/parasitics/slow.spef $(LAYOUT_COMMON) $(MODE_SDCS) flow/timing.tcl)
	@mkdir -p $(BUILD)/timing
	$(call timing_run,$(BUILD)/parasitics,$(BUILD)/timing,$*)

$(BUILD)/fill_timing/%.txt: $(call stamp,$(BUILD)/8_fill.odb $(BUILD)/fill_parasitics/slow.spef $(LAYOUT_COMMON) $(MODE_SDCS) flow/timing.tcl)
	@mkdir -p $(BUILD)/fill_timing
	$(call timing_run,$(BUILD)/fill_parasitics,$(BUILD)/fill_timing,$*)

$(BUILD)/timing.txt: $(foreach run,$(TIMING_RUNS),$(BUILD)/timing/$(run).txt)
	@printf "%-8s %-6s %8s %8s\n" mode corner setup hold > $@
	@cat $^ >> $@
	@cat $@

$(BUILD)/fill_timing.txt: $(foreach run,$(TIMING_RUNS),$(BUILD)/fill_timing/$(run).txt)
	@printf "%-8s %-6s %8s %8s\n" mode corner setup hold > $@
	@cat $^ >> $@

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds
ifeq ($(LEVEL),monowai_sic)
LEVEL_GDS := $(CELL_GDS) $(STAGE_BUILD)/final.gds
else
LEVEL_GDS := $(CELL_GDS) $(SRAM_GDS)
endif
GDS_OUTLINES = $(shell sed -n 's/^set gds_outline_cells *{\(.*\)}/\1/p' $(CFG))

$(BUILD)/final.gds: $(call stamp,$(BUILD)/final.def flow/gds.py flow/settings.py $(filter-out /%,$(LEVEL_GDS)))
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --lyt $(PLATFORM)/sg13g2.lyt --top $(LEVEL) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(LEVEL_GDS) --outline $(GDS_OUTLINES) \
	  --out $@ > $(BUILD)/logs/7_gds.log 2>&1 || (tail -20 $(BUILD)/logs/7_gds.log; false)
	@tail -1 $(BUILD)/logs/7_gds.log

$(BUILD)/final.png: $(call stamp,$(BUILD)/final.def flow/picture.tcl)
	PICTURE_DEF=$(BUILD)/final.def PICTURE_WIDTH=$(PICTURE_WIDTH_$(LEVEL)) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/logs/picture_final.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/picture_final.log; false)

PICTURE_WIDTH_sic_stage   := 600
PICTURE_WIDTH_monowai_sic := 1000

# ----------------------------------------------------------------------------
# Partition views for the top, one corner a session
# ----------------------------------------------------------------------------
VIEW_CORNERS := slow typ fast

$(BUILD)/views/$(LEVEL)_%.lib: $(call stamp,$(BUILD)/8_fill.odb $(BUILD)/parasitics/slow.spef $(LAYOUT_COMMON) $(SDC) flow/views.tcl)
	@mkdir -p $(BUILD)/views
	CORNER=$* LIB_FILES="$(call libs,$*)" $(call layout,flow/views.tcl,$(BUILD)/logs/5_views_$*.log)

$(BUILD)/views/$(LEVEL).lef: $(BUILD)/views/$(LEVEL)_slow.lib

# Clock arrivals and hold at the fast corner in a session with slow and fast
# loaded, as the layout stages have them, and in one with fast alone; a
# report of the routed level, which builds nothing (runs/metal_eco.rst).
.PHONY: corner-latency
corner-latency:
	@for file in $(BUILD)/8_fill.odb $(BUILD)/parasitics/slow.spef $(BUILD)/parasitics/fast.spef; do \
	  test -s $$file || { echo "missing input $$file"; exit 1; }; done
	LATENCY_REPORT=$(BUILD)/corner_latency_slow_fast.txt CORNERS="slow fast" \
	  $(call layout,flow/corner_latency.tcl,$(BUILD)/logs/corner_latency_slow_fast.log)
	LATENCY_REPORT=$(BUILD)/corner_latency_fast.txt CORNER=fast LIB_FILES="$(call libs,fast)" \
	  $(call layout,flow/corner_latency.tcl,$(BUILD)/logs/corner_latency_fast.log)
	diff $(BUILD)/corner_latency_slow_fast.txt $(BUILD)/corner_latency_fast.txt || true

STAGE_VIEW_FILES := $(STAGE_VIEWS)/sic_stage.lef $(foreach corner,$(VIEW_CORNERS),$(STAGE_VIEWS)/sic_stage_$(corner).lib)

ifeq ($(LEVEL),monowai_sic)
$(STAGE_VIEW_FILES): stage-views ;
$(STAGE_BUILD)/final.gds: stage-gds ;
.PHONY: stage-views stage-gds
stage-views:
	$(MAKE) LEVEL=sic_stage BUILD=$(STAGE_BUILD) CFG=flow/sic_stage.cfg views
stage-gds:
	$(MAKE) LEVEL=sic_stage BUILD=$(STAGE_BUILD) CFG=flow/sic_stage.cfg $(STAGE_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Core clock over both levels, flat
# ----------------------------------------------------------------------------
flat: check-clocks
endif

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The free spares of a type nearest a point or an instance, for a change
# after release:
#   make spares-near LEVEL=sic_stage SPARE_MASTER='sg13g2_nand2_*' SPARE_AT='600 400'
#   make spares-near LEVEL=monowai_sic SPARE_MASTER=sg13g2_dfrbpq_1 SPARE_AT=u_pll
SPARE_DB    ?= $(BUILD)/8_fill.odb
SPARE_COUNT ?= 5
.PHONY: spares-near spares-table
spares-near:
	SPARE_DB=$(SPARE_DB) SPARE_MASTER='$(SPARE_MASTER)' SPARE_AT='$(SPARE_AT)' SPARE_COUNT=$(SPARE_COUNT) \
	  $(LAYOUT_TOOL) -exit -no_splash flow/spare_query.tcl 2>&1 | sed -n '/^free spares/,$$p; /SPARE-QUERY/p'

# Spares of the level by master and region, from the list that placement wrote
spares-table:
	@awk '!/^#/ && NF {count[$$4 " " $$1]++; masters[$$4]; regions[$$1]} \
	  END {printf "%-18s", "master"; for (r in regions) printf " %8s", r; print ""; \
	       for (m in masters) {printf "%-18s", m; for (r in regions) printf " %8d", count[m " " r]; print ""}}' \
	  $(BUILD)/spares.txt | sort

# ----------------------------------------------------------------------------
# Equivalence of the netlists with the RTL
# ----------------------------------------------------------------------------
# The synthesized netlist is proved against the RTL, and the placed netlist
# register by register against the synthesized one. The placed netlist is
# compared in functional mode, with the scan enable held and the scan outputs
# left out of both.
EQUIV       := $(BUILD)/equiv
EQUIV_LIBS   = $(call libs,slow)
ifeq ($(LEVEL),monowai_sic)
EQUIV_CLOCKS := clk_ref clk_scan clk_mdmn clk_mdms
EQUIV_HELD   := scan_en test_mode
else
EQUIV_CLOCKS := clk
EQUIV_HELD   := scan_en
endif

$(EQUIV)/synth.pass: $(call stamp,$(BUILD)/synth.v $(RTL) tools/tools.mk)
	@mkdir -p $(EQUIV)/synth
	$(call equiv_reference,$(EQUIV)/synth,$(LEVEL),$(EQUIV_LIBS),$(BLACKBOXES),,$(RTL))
	cp $(BUILD)/synth.v $(EQUIV)/synth/net.v
	$(call equiv_job,$(EQUIV)/synth/job.yaml,$(LEVEL),equiv/synth,$(EQUIV_LIBS),$(EQUIV_CLOCKS),,rtl)
	$(call equivalence,$(BUILD),equiv/synth/job.yaml,equiv/synth/check.log)
	touch $@

$(EQUIV)/place.pass: $(call stamp,$(BUILD)/4_place.odb $(BUILD)/synth.v tools/tools.mk)
	@mkdir -p $(EQUIV)/place
	$(call equiv_reference,$(EQUIV)/place,$(LEVEL),$(EQUIV_LIBS),$(BLACKBOXES),scan_out,$(BUILD)/synth.v)
	cp $(BUILD)/4_place_func.v $(EQUIV)/place/net.v
	$(call equiv_job,$(EQUIV)/place/job.yaml,$(LEVEL),equiv/place,$(EQUIV_LIBS),$(EQUIV_CLOCKS),$(EQUIV_HELD),paired)
	$(call equivalence,$(BUILD),equiv/place/job.yaml,equiv/place/check.log)
	touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth floorplan pdn place cts route eco fill parasitics timing fill-timing finish flat picture views equivalence ci-place versions
synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb $(BUILD)/place.png
cts:       $(BUILD)/5_cts.odb
route:     $(BUILD)/6_route.odb
eco:       $(BUILD)/7_eco.odb
fill:      $(BUILD)/8_fill.odb
parasitics: $(BUILD)/parasitics/slow.spef
timing:    $(BUILD)/timing.txt
fill-timing: $(BUILD)/fill_timing.txt
finish:    $(BUILD)/final.gds $(BUILD)/final.png $(BUILD)/timing.txt
picture:   $(BUILD)/place.png
views:     $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(LEVEL)_$(corner).lib)
equivalence: $(EQUIV)/synth.pass $(EQUIV)/place.pass

sic_stage-% monowai_sic-%:
	$(MAKE) LEVEL=$(firstword $(subst -, ,$@)) $*

# ----------------------------------------------------------------------------
# Checks for continuous integration
# ----------------------------------------------------------------------------
# The partition at full size through global placement, with every check of the
# flow but the slow repair steps, then each check once on a bad input.
CI_BUILD    := build/ci/sic_stage
CI_NEGATIVE := build/ci/negative
CASES       := tests/cases/flow

ci-place:
	$(MAKE) LEVEL=sic_stage BUILD=$(CI_BUILD) PLACE_STOP=global $(CI_BUILD)/4_place.odb
	$(MAKE) LEVEL=sic_stage ci-negative

# $(1) case folder, $(2) stage script, $(3) message that the stage must stop
# with, $(4) settings of the case
expect_stop = ( ! $(4) $(call layout,$(2),$(1)/stage.log) ) && grep -q '$(3)' $(1)/stage.log \
              && echo "stopped as expected: $(3)"

.PHONY: ci-negative
ci-negative:
	rm -rf $(CI_NEGATIVE) && mkdir -p $(addprefix $(CI_NEGATIVE)/,macro grid open unmatched chain spare)
	cp $(CI_BUILD)/synth.v $(CI_BUILD)/pins.tcl $(CI_NEGATIVE)/macro/
	cat $(CI_BUILD)/macros.tcl $(CASES)/macro_off_grid.tcl > $(CI_NEGATIVE)/macro/macros.tcl
	$(call expect_stop,$(CI_NEGATIVE)/macro,flow/floorplan.tcl,MACRO-FAULT u_est0.u_mem is off the placement grid,\
	  BUILD_DIR=$(CI_NEGATIVE)/macro)
	cp $(CI_BUILD)/2_floorplan.odb $(CI_NEGATIVE)/grid/
	$(call expect_stop,$(CI_NEGATIVE)/grid,flow/pdn.tcl,PSM-0069,\
	  FLOW_CFG=$(CASES)/grid_open.cfg BUILD_DIR=$(CI_NEGATIVE)/grid)
	cp $(CI_BUILD)/3_pdn.odb $(CI_NEGATIVE)/open/
	$(call expect_stop,$(CI_NEGATIVE)/open,flow/place.tcl,unconstrained endpoints: sym_valid,\
	  SDC_FILE=$(CASES)/unconstrained.sdc BUILD_DIR=$(CI_NEGATIVE)/open PLACE_STOP=global)
	cp $(CI_BUILD)/3_pdn.odb $(CI_NEGATIVE)/unmatched/
	SDC_FILE=$(CASES)/unmatched.sdc BUILD_DIR=$(CI_NEGATIVE)/unmatched PLACE_STOP=global \
	  $(call layout,flow/place.tcl,$(CI_NEGATIVE)/unmatched/stage.log)
	! $(call sdc_misses,$(CI_NEGATIVE)/unmatched/stage.log) && echo "stopped as expected: a constraint that matches nothing"
	cp $(CI_BUILD)/4_place.odb $(CI_NEGATIVE)/chain/
	awk 'NR == 3 {held = $$0; next} NR == 4 {print; print held; next} {print}' \
	  $(CI_BUILD)/scan_chains.txt > $(CI_NEGATIVE)/chain/scan_chains.txt
	$(call expect_stop,$(CI_NEGATIVE)/chain,flow/scan_trace.tcl,SCAN-FAULT,BUILD_DIR=$(CI_NEGATIVE)/chain)
	SPARES_ODB=$(CI_BUILD)/4_place.odb SPARES_PROTECTED=0 BUILD_DIR=$(CI_BUILD) \
	  $(call layout,flow/spares_check.tcl,$(CI_NEGATIVE)/spare/intact.log)
	awk '!/^#/ && !moved {$$5 = sprintf("%.3f", $$5 + 0.48); moved = 1} {print}' $(CI_BUILD)/spares.txt \
	  > $(CI_NEGATIVE)/spare/spares.txt
	$(call expect_stop,$(CI_NEGATIVE)/spare,flow/spares_check.tcl,SPARE-FAULT .* stands at,\
	  SPARES_ODB=$(CI_BUILD)/4_place.odb SPARES_PROTECTED=0 BUILD_DIR=$(CI_NEGATIVE)/spare)

versions:
	@$(TOOL_VERSIONS)

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Both levels from the RTL to GDS with their hand-off views, the sign-off
# command on each, then the project's own checks, with flat timing on the
# handed-off netlist and parasitics against the sign-off's figures, and each
# check's negative cases. Every step runs even when an earlier one fails, and
# the target fails if any did. A level counts only with SIGNOFF PASS.
SIGNOFF_OUT    ?= build/signoff
SIGNOFF_FLAGS  ?=
OWN_CHECKS     := check-flat-timing check-flat-signoff check-clocks check-utilization check-floorplan check-pll check-scan-shift check-four-state \
                  report-density check-fill-bound check-bench-slots check-mutants-standin check-mutants-standin-sram \
                  check-view-corners report-clock-gates check-gate-placement \
                  report-power report-load-duty check-spare-reach check-reset-crossing check-reset-assertion
# Each check once on bad inputs, where it must fail
NEGATIVE_CHECKS := check-timing-negative check-utilization-negative check-pll-negative \
                   check-scan-shift-negative check-four-state-negative report-density-negative check-fill-bound-negative \
                   check-bench-slots-negative check-mutants-standin-negative \
                   check-mutants-standin-sram-negative check-bench-phase-negative check-view-corners-negative report-clock-gates-negative \
                   check-gate-placement-negative report-power-negative report-load-duty-negative check-spare-reach-negative \
                   check-reset-crossing-negative check-reset-assertion-negative
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

.PHONY: signoff
signoff:
	$(MAKE) handoff
	@failed=""; \
	for level in sic_stage monowai_sic; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level \
	    > $(SIGNOFF_OUT)_$$level.log 2>&1; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)_$$level.log || failed="$$failed $$level"; \
	  tail -1 $(SIGNOFF_OUT)_$$level.log; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FLAT_SIGNOFF_TOP=$(SIGNOFF_OUT)/monowai_sic \
	    FLAT_SIGNOFF_STAGE=$(SIGNOFF_OUT)/sic_stage \
	    > $(SIGNOFF_OUT)_$$check.log 2>&1 || failed="$$failed $$check"; \
	  echo "$$check: $$(tail -1 $(SIGNOFF_OUT)_$$check.log)"; \
	done; \
	for check in $(NEGATIVE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)_$$check.log 2>&1 || failed="$$failed $$check"; \
	  echo "$$check: $$(tail -1 $(SIGNOFF_OUT)_$$check.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"

# ----------------------------------------------------------------------------
# Hand-off views of the block
# ----------------------------------------------------------------------------
HANDOFF            := build/handoff
HANDOFF_VIEWS      := handoff/views
HANDOFF_STAGE      ?= build/sic_stage
HANDOFF_TOP        ?= build/monowai_sic
HANDOFF_SPEF_STAGE ?= $(HANDOFF_STAGE)/parasitics
HANDOFF_SPEF_TOP   ?= $(HANDOFF_TOP)/parasitics
HANDOFF_MODES      := func shift
HANDOFF_PARTITIONS := u_stage0 u_stage1 u_stage2 u_stage3
HANDOFF_THREADS    := 4

# The three merges run beside the timer sessions, four processes in all.

# Views that the repository holds
HANDOFF_KEPT := lef/sic_stage.lef lef/monowai_sic.lef \
                $(foreach corner,$(VIEW_CORNERS),lib/sic_stage_$(corner).lib lib/monowai_sic_$(corner).lib) \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
                  sdc/monowai_sic_$(mode)_$(corner).sdc sdc/sic_stage_budgets_$(mode)_$(corner).sdc)) MANIFEST

# Layout, views and constraints of each level, $(1) corner
handoff_lefs_monowai_sic = $(TECH_LEF) $(CELL_LEF) $(STAGE_VIEWS)/sic_stage.lef views/sic_pll.lef
handoff_libs_monowai_sic = $(CELL_LIB_$(1)) $(STAGE_VIEWS)/sic_stage_$(1).lib views/sic_pll_$(1).lib
handoff_lefs_sic_stage   = $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
handoff_libs_sic_stage   = $(CELL_LIB_$(1)) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$(SRAM_CORNER_$(1)).lib)
handoff_build_monowai_sic = $(HANDOFF_TOP)
handoff_build_sic_stage   = $(HANDOFF_STAGE)
handoff_spefs_monowai_sic = $(HANDOFF_SPEF_TOP)
handoff_spefs_sic_stage   = $(HANDOFF_SPEF_STAGE)
handoff_sdc_monowai_sic   = monowai_sic_$(1)_$(2)
handoff_sdc_sic_stage     = sic_stage_budgets_$(1)_$(2)
handoff_title_monowai_sic = Top constraints, $(1) mode, $(2) corner
handoff_title_sic_stage   = Partition constraints and port budgets, $(1) mode, $(2) corner

# $(1) view written by the layout, $(2) copy, $(3) comment opening, $(4) closing
handoff_view = { echo '$(3) Generated by make handoff from $(1)$(4)'; sed '1{/generated-by:/d}' $(1); } > $(2)

# $(1) level, $(2) mode, $(3) corner
handoff_arrivals = ARRIVALS_OUT=$(HANDOFF)/logs/arrivals_$(1)_$(2)_$(3).txt ARRIVAL_LEFS="$(handoff_lefs_$(1))" \
  ARRIVAL_LIBS="$(call handoff_libs_$(1),$(3))" ARRIVAL_DEF=$(handoff_build_$(1))/final.def \
  ARRIVAL_SPEF=$(handoff_spefs_$(1))/$(3).spef ARRIVAL_SDC=constraints/$(1)_$(2).sdc \
  openroad -no_splash -exit -threads 1 handoff/reference_arrivals.tcl > $(HANDOFF)/logs/arrivals_$(1)_$(2)_$(3).log 2>&1 \
  && tclsh handoff/write_sdc.tcl constraints/$(1)_$(2).sdc $(HANDOFF)/logs/arrivals_$(1)_$(2)_$(3).txt \
     $(HANDOFF)/sdc/$(call handoff_sdc_$(1),$(2),$(3)).sdc "$(call handoff_title_$(1),$(2),$(3))" \
  || { tail -5 $(HANDOFF)/logs/arrivals_$(1)_$(2)_$(3).log; false; }

# $(1) corner
handoff_spef = $(PYTHON) handoff/flat_spef.py --top $(HANDOFF_SPEF_TOP)/$(1).spef \
  --partition $(HANDOFF_SPEF_STAGE)/$(1).spef --instances $(HANDOFF_PARTITIONS) --corner $(1) \
  --out $(HANDOFF)/spef/monowai_sic_$(1).spef > $(HANDOFF)/logs/spef_$(1).log 2>&1 \
  || { tail -5 $(HANDOFF)/logs/spef_$(1).log; false; }

.PHONY: handoff handoff-files handoff-commit
handoff:
	$(MAKE) LEVEL=sic_stage finish views parasitics
	$(MAKE) LEVEL=monowai_sic finish views parasitics
	$(MAKE) handoff-files

handoff-files:
	rm -rf $(HANDOFF) && mkdir -p $(addprefix $(HANDOFF)/,gds netlist spef sdc lef lib pll doc logs)
	@start=$$SECONDS; jobs=""; \
	$(foreach corner,$(VIEW_CORNERS),( $(call handoff_spef,$(corner)) ) & jobs="$$jobs $$!";) \
	$(foreach level,monowai_sic sic_stage,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  ( $(call handoff_arrivals,$(level),$(mode),$(corner)) ) || status=1;))) \
	$(PYTHON) handoff/flat_netlist.py --top $(HANDOFF_TOP)/final.v --partition $(HANDOFF_STAGE)/final.v \
	  --out $(HANDOFF)/netlist/monowai_sic_flat.v || status=1; \
	for job in $$jobs; do wait $$job || status=1; done; \
	cat $(HANDOFF)/logs/spef_*.log; \
	echo "flat netlist, parasitics and SDC in $$((SECONDS - start)) s"; exit $${status:-0}
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/gds/monowai_sic.gds
	cp $(HANDOFF_STAGE)/final.gds $(HANDOFF)/gds/sic_stage.gds
	cp $(HANDOFF_TOP)/final.v $(HANDOFF)/netlist/monowai_sic.v
	cp $(HANDOFF_STAGE)/final.v $(HANDOFF)/netlist/sic_stage.v
	$(foreach level,sic_stage monowai_sic,\
	  $(call handoff_view,$(handoff_build_$(level))/views/$(level).lef,$(HANDOFF)/lef/$(level).lef,#,);\
	  $(foreach corner,$(VIEW_CORNERS),\
	    $(call handoff_view,$(handoff_build_$(level))/views/$(level)_$(corner).lib,$(HANDOFF)/lib/$(level)_$(corner).lib,/*, */);))
	cp views/sic_pll.lef $(foreach corner,$(VIEW_CORNERS),views/sic_pll_$(corner).lib) rtl/models/sic_pll_model.sv $(HANDOFF)/pll/
	cp doc/integration.rst doc/constraints.rst $(HANDOFF)/doc/
	rm -rf $(HANDOFF)/logs
	{ echo "# Generated by make handoff; sha256 of every hand-off file, check with sha256sum -c"; \
	  echo "# commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!build' && echo '' || echo ', built from a tree with uncommitted changes')"; \
	  cd $(HANDOFF) && find . -type f ! -name 'MANIFEST*' | sed 's|^\./||' | sort | xargs sha256sum; } > $(HANDOFF)/MANIFEST.new
	mv $(HANDOFF)/MANIFEST.new $(HANDOFF)/MANIFEST
	@echo "hand-off views in $(HANDOFF): $$(grep -vc '^#' $(HANDOFF)/MANIFEST) files"

# The views that the repository holds, refreshed from the last hand-off build
handoff-commit:
	@for view in $(HANDOFF_KEPT); do test -s $(HANDOFF)/$$view || { echo "missing $(HANDOFF)/$$view"; exit 1; }; done
	$(foreach view,$(HANDOFF_KEPT),mkdir -p $(dir $(HANDOFF_VIEWS)/$(view)) && cp $(HANDOFF)/$(view) $(HANDOFF_VIEWS)/$(view);)
	@echo "copied $(words $(HANDOFF_KEPT)) views into $(HANDOFF_VIEWS); commit them with the layout they came from"

include ci.mk
include model/model.mk
include $(wildcard checks/*.mk)
