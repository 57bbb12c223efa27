# ============================================================================
# hold_cells.mk  Hold cells of the routed top by path class
# ============================================================================

HOLD_OUT       ?= build/checks/hold_cells
# The sign-off run whose layout, parasitics and reports are read
HOLD_RECORD    ?= build/signoff/monowai_sic_record
HOLD_DEF       ?= $(HOLD_RECORD)/layout/final.def
HOLD_SIGNOFF   ?= $(HOLD_RECORD)/timing/func/fast_1p32V_m40C/hold.rpt
HOLD_LEFS      := $(TECH_LEF) $(CELL_LEF) $(STAGE_VIEWS)/sic_stage.lef views/sic_pll.lef
HOLD_MODES     := func shift
HOLD_CORNERS   := slow fast

hold_libs = $(CELL_LIB_$(1)) $(STAGE_VIEWS)/sic_stage_$(1).lib views/sic_pll_$(1).lib

# $(1) mode, $(2) corner
hold_session = HOLD_OUT=$(HOLD_OUT) HOLD_VIEW=$(1)_$(2) HOLD_MODE=$(1) HOLD_DEF=$(HOLD_DEF) \
  HOLD_SPEF=$(HOLD_RECORD)/parasitics/$(SIGNOFF_CORNER_$(2)).spef \
  HOLD_SDC=$(HOLD_RECORD)/timing/$(1)/$(SIGNOFF_CORNER_$(2))/effective.sdc \
  HOLD_LEFS="$(HOLD_LEFS)" HOLD_LIBS="$(call hold_libs,$(2))" HOLD_SCAN_ENABLE=scan_en HOLD_CELLS='hold*' \
  $(call layout,checks/hold_cells.tcl,$(HOLD_OUT)/hold_cells_$(1)_$(2).log)

.PHONY: report-hold-cells

report-hold-cells: THREADS := 4
report-hold-cells:
	@rm -rf $(HOLD_OUT) && mkdir -p $(HOLD_OUT)
	$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(call hold_session,$(mode),$(corner)) && )) true
	$(PYTHON) checks/hold_cells.py --paths $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),\
	  $(mode)_$(corner)=$(HOLD_OUT)/hold_paths_$(mode)_$(corner).txt)) \
	  --registers $(foreach corner,$(HOLD_CORNERS),$(HOLD_OUT)/registers_func_$(corner).txt) \
	  --signoff $(HOLD_SIGNOFF) --report $(HOLD_OUT)/hold_cells.txt
