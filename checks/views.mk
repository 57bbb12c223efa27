# ============================================================================
# views.mk  Each hand-off timing view against its own corner
# ============================================================================

# A view written with several corners loaded can carry the slow corner's
# delays in the fast view, and so hide hold misses at the level that reads
# it. The check reads the views as handed off, and builds nothing.
VIEW_CHECK_OUT      := build/checks/views
VIEW_CHECK_NEGATIVE := build/checks/views_negative
VIEW_CHECK_LIBS     ?= $(HANDOFF)/lib

# $(1) level name, $(2) folder of its views, $(3) file stem
view_check_level = --level $(1) $(2)/$(3)_fast.lib $(2)/$(3)_typ.lib $(2)/$(3)_slow.lib

.PHONY: check-view-corners check-view-corners-negative
check-view-corners:
	@mkdir -p $(VIEW_CHECK_OUT)
	$(PYTHON) checks/view_corners.py --report $(VIEW_CHECK_OUT)/views.txt \
	  $(call view_check_level,sic_stage,$(VIEW_CHECK_LIBS),sic_stage) \
	  $(call view_check_level,monowai_sic,$(VIEW_CHECK_LIBS),monowai_sic)

# The partition's fast view replaced by its slow one under the fast corner's
# name and nominal values, as a session with both corners loaded would write
# it; one arc taken out of the typical view; and a view that is not there.
check-view-corners-negative:
	rm -rf $(VIEW_CHECK_NEGATIVE) && mkdir -p $(VIEW_CHECK_NEGATIVE)/lib
	cp $(VIEW_CHECK_LIBS)/*.lib $(VIEW_CHECK_NEGATIVE)/lib/
	sed -e 's/^library (sic_stage_slow)/library (sic_stage_fast)/' \
	    -e 's/nom_temperature : 125.0;/nom_temperature : -40.0;/' -e 's/nom_voltage : 1.08;/nom_voltage : 1.32;/' \
	  $(VIEW_CHECK_LIBS)/sic_stage_slow.lib > $(VIEW_CHECK_NEGATIVE)/lib/sic_stage_fast.lib
	! $(MAKE) --no-print-directory check-view-corners VIEW_CHECK_OUT=$(VIEW_CHECK_NEGATIVE)/slow_as_fast \
	  VIEW_CHECK_LIBS=$(VIEW_CHECK_NEGATIVE)/lib > $(VIEW_CHECK_NEGATIVE)/slow_as_fast.log 2>&1
	grep -q 'ERROR sic_stage: .* cell_rise min fast .* not ordered' $(VIEW_CHECK_NEGATIVE)/slow_as_fast/views.txt
	@echo "failed as expected (slow view as fast): delays not ordered"
	cp $(VIEW_CHECK_LIBS)/sic_stage_fast.lib $(VIEW_CHECK_NEGATIVE)/lib/
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"timing\(\) \{\s*related_pin : \"[^\"]*\";\s*timing_type : rising_edge;.*?\n      \}\n", "", text, count=1, flags=re.S), end="")' \
	  $(VIEW_CHECK_LIBS)/sic_stage_typ.lib \
	  > $(VIEW_CHECK_NEGATIVE)/lib/sic_stage_typ.lib
	! cmp -s $(VIEW_CHECK_LIBS)/sic_stage_typ.lib $(VIEW_CHECK_NEGATIVE)/lib/sic_stage_typ.lib
	! $(MAKE) --no-print-directory check-view-corners VIEW_CHECK_OUT=$(VIEW_CHECK_NEGATIVE)/arc_missing \
	  VIEW_CHECK_LIBS=$(VIEW_CHECK_NEGATIVE)/lib > $(VIEW_CHECK_NEGATIVE)/arc_missing.log 2>&1
	grep -q 'ERROR sic_stage typ: 1 arcs not in every view' $(VIEW_CHECK_NEGATIVE)/arc_missing/views.txt
	@echo "failed as expected (arc missing from the typical view): arcs not in every view"
	rm $(VIEW_CHECK_NEGATIVE)/lib/sic_stage_typ.lib
	! $(MAKE) --no-print-directory check-view-corners VIEW_CHECK_OUT=$(VIEW_CHECK_NEGATIVE)/view_missing \
	  VIEW_CHECK_LIBS=$(VIEW_CHECK_NEGATIVE)/lib > $(VIEW_CHECK_NEGATIVE)/view_missing.log 2>&1
	grep -q 'ERROR sic_stage: .*No such file' $(VIEW_CHECK_NEGATIVE)/view_missing/views.txt
	@echo "failed as expected (typical view missing): no such file"
