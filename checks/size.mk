# ============================================================================
# size.mk  Cells and area of each unit from hierarchical synthesis
# ============================================================================

UNITS_OUT ?= build/h3_size

.PHONY: report-unit-sizes report-unit-sizes-level

report-unit-sizes:
	$(MAKE) --no-print-directory LEVEL=sic_stage report-unit-sizes-level
	$(MAKE) --no-print-directory LEVEL=monowai_sic report-unit-sizes-level

# Same inputs and settings as the level's own synthesis, into a folder of its
# own, so that the netlist of the flow is left alone.
report-unit-sizes-level: THREADS := 4
report-unit-sizes-level:
	@mkdir -p $(UNITS_OUT)/$(LEVEL)
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(UNITS_OUT)/$(LEVEL) SYNTH_SDC=$(SDC) SYNTH_BLACKBOXES="$(BLACKBOXES)" \
	SYNTH_RTL="$(RTL)" SYNTH_LIBS="$(call libs,slow)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	$(SYNTH_TOOL) tools/synth_units.tcl > $(UNITS_OUT)/$(LEVEL)/synth.log 2>&1 \
	  || (tail -20 $(UNITS_OUT)/$(LEVEL)/synth.log; false)
	$(PYTHON) checks/unit_sizes.py --stat $(UNITS_OUT)/$(LEVEL)/synth_stat.txt --top $(LEVEL) \
	  --netlist $(UNITS_OUT)/$(LEVEL)/synth.v --report $(UNITS_OUT)/$(LEVEL)/units.txt
