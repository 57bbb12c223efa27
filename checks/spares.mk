# ============================================================================
# spares.mk  Reach and contents of the spare clusters
# ============================================================================

SPARE_REACH_OUT      ?= build/checks/spare_reach
SPARE_REACH_NEGATIVE ?= build/checks/spare_reach_negative
SPARE_REACH_STAGE    ?= build/sic_stage
SPARE_REACH_TOP      ?= build/monowai_sic

# $(1) level, $(2) DEF, $(3) spare list, $(4) report
spare_reach = $(PYTHON) flow/spare_reach.py --level $(1) --def $(2) --spares $(3) \
              --settings flow/$(1).cfg --report $(4)

# $(1) case, $(2) message that the report must hold, $(3) level, $(4) DEF,
# $(5) spare list
spare_reach_expect_fail = ! $(call spare_reach,$(strip $(3)),$(strip $(4)),$(strip $(5)),$(SPARE_REACH_NEGATIVE)/$(1).txt) \
                            > $(SPARE_REACH_NEGATIVE)/$(1).log 2>&1 \
                          && grep -q -e '$(2)' $(SPARE_REACH_NEGATIVE)/$(1).txt \
                          && echo "failed as expected ($(1)): $(2)"

.PHONY: check-spare-reach check-spare-reach-negative

# Every logic cell of the routed level within spare_reach_limit of a cluster
# that holds the whole spare_cluster, and every cluster whole.
check-spare-reach:
	@mkdir -p $(SPARE_REACH_OUT)
	@status=0; \
	$(call spare_reach,sic_stage,$(SPARE_REACH_STAGE)/final.def,$(SPARE_REACH_STAGE)/spares.txt,$(SPARE_REACH_OUT)/sic_stage.txt) \
	  || status=1; \
	$(call spare_reach,monowai_sic,$(SPARE_REACH_TOP)/final.def,$(SPARE_REACH_TOP)/spares.txt,$(SPARE_REACH_OUT)/monowai_sic.txt) \
	  || status=1; \
	if [ $$status = 0 ]; then echo "spare reach: both levels within their limits"; else echo "spare reach: failed"; exit 1; fi

# The top without its east-end clusters, a partition cluster short of its
# buf_4, and a layout with an unplaced cell.
check-spare-reach-negative:
	rm -rf $(SPARE_REACH_NEGATIVE) && mkdir -p $(SPARE_REACH_NEGATIVE)
	grep -q '^east ' $(SPARE_REACH_TOP)/spares.txt
	awk '$$1 != "east"' $(SPARE_REACH_TOP)/spares.txt > $(SPARE_REACH_NEGATIVE)/no_east_spares.txt
	$(call spare_reach_expect_fail,no_east,SPARE-FAULT [0-9]* logic cells farther than 250 um,\
	  monowai_sic,$(SPARE_REACH_TOP)/final.def,$(SPARE_REACH_NEGATIVE)/no_east_spares.txt)
	awk '!done && $$4 == "sg13g2_buf_4" {done = 1; next} {print}' $(SPARE_REACH_STAGE)/spares.txt \
	  > $(SPARE_REACH_NEGATIVE)/short_cluster_spares.txt
	$(call spare_reach_expect_fail,short_cluster,SPARE-FAULT cluster band_a_00 lacks sg13g2_buf_4 0 of 1,\
	  sic_stage,$(SPARE_REACH_STAGE)/final.def,$(SPARE_REACH_NEGATIVE)/short_cluster_spares.txt)
	$(call spare_reach_expect_fail,unplaced,SPARE-FAULT .*unplaced or unparsed component: - u_lost,\
	  sic_stage,tests/cases/spares/unplaced.def,$(SPARE_REACH_STAGE)/spares.txt)
