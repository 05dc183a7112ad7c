# PARASITIC CORRELATION
# The flow's estimates on its global route against sign-off's extraction of
# the final layout, into $(BUILD_DIR)/rc_compare/rc_compare.txt. Nothing is
# rebuilt, so the layout and its sign-off run (SIGNOFF_OUT) must exist. For
# the platform's values: RC_TCL=$(PLATFORM_DIR)/setRC.tcl RC_CLOCK_LAYER=M5.
RC_TCL         ?= flow/rc.tcl
RC_CLOCK_LAYER ?=
RC_THREADS     ?= 4
RC_COMPARE     := $(WORK_HOME)/rc_compare
RC_INPUTS       = $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc \
	$(FINAL_DIR)/$(DESIGN).def $(SIGNOFF_OUT)/parasitics/SS.spef $(SIGNOFF_OUT)/parasitics/FF.spef \
	$(SIGNOFF_OUT)/report.json $(RC_TCL)

rc_session = CMP_SLOW_LIBS="$(SYNTH_LIBS)" CMP_FAST_LIBS="$(FAST_LIBS)" CMP_ODB=$(RESULTS)/$(1).odb \
	CMP_SDC=$(RESULTS)/$(1).sdc CMP_OUT=$(RC_COMPARE)/$(2) $(3) \
	$(PNR_EXE) -exit -no_init -threads $(RC_THREADS) scripts/rc_compare.tcl > $(RC_COMPARE)/$(2).log 2>&1

# The extraction's session runs first, since the estimates' session times the
# extraction's worst endpoints by name.
rc-compare:
	@missing=; for file in $(RC_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
		if [ -n "$$missing" ]; then echo "FAIL rc-compare: missing$$missing"; exit 1; fi
	rm -rf $(RC_COMPARE) && mkdir -p $(RC_COMPARE)
	@echo "rc-compare: estimates on 5_1_grt, sign-off's extraction on 6_final"
	@$(call rc_session,6_final,extracted,CMP_SPEF_SLOW=$(abspath $(SIGNOFF_OUT))/parasitics/SS.spef \
		CMP_SPEF_FAST=$(abspath $(SIGNOFF_OUT))/parasitics/FF.spef) || { tail -5 $(RC_COMPARE)/extracted.log; exit 1; }
	@$(call rc_session,5_1_grt,estimate,CMP_RC=$(abspath $(RC_TCL)) CMP_CLOCK_LAYER=$(RC_CLOCK_LAYER) \
		CMP_MATCH=$(abspath $(RC_COMPARE))/extracted) || { tail -5 $(RC_COMPARE)/estimate.log; exit 1; }
	python3 scripts/rc_compare.py $(FINAL_DIR)/$(DESIGN).def $(SIGNOFF_OUT)/parasitics/SS.spef \
		$(RC_COMPARE)/estimate $(RC_COMPARE)/extracted $(RC_TCL) --report $(SIGNOFF_OUT)/report.json \
		$(if $(RC_CLOCK_LAYER),--clock-layer $(RC_CLOCK_LAYER)) > $(RC_COMPARE)/rc_compare.txt.new
	mv $(RC_COMPARE)/rc_compare.txt.new $(RC_COMPARE)/rc_compare.txt
	@cat $(RC_COMPARE)/rc_compare.txt

# A copy of the extraction with every tenth line of its name map dropped must
# fail, as a tenth of its nets then match no routed net; and so must a copy of
# the estimates without the placement estimate's slack at the extraction's
# worst hold endpoint.
rc-compare-selftest:
	@test -f $(RC_COMPARE)/rc_compare.txt || { echo "Error: run make rc-compare first"; exit 1; }
	@mkdir -p $(WORK_HOME)/selftest
	awk '/^\*NAME_MAP/ {map = 1} /^\*D_NET/ {map = 0} !(map && NR % 10 == 0)' $(SIGNOFF_OUT)/parasitics/SS.spef \
		> $(WORK_HOME)/selftest/rc_unnamed.spef
	@if python3 scripts/rc_compare.py $(FINAL_DIR)/$(DESIGN).def $(WORK_HOME)/selftest/rc_unnamed.spef \
		$(RC_COMPARE)/estimate $(RC_COMPARE)/extracted $(RC_TCL) > $(WORK_HOME)/selftest/rc_unnamed.log 2>&1; then \
		echo "FAIL: rc_compare passed an extraction with a tenth of its names lost"; exit 1; fi
	@grep -q "FAIL rc_compare: only [0-9]* of [0-9]* routed nets found" $(WORK_HOME)/selftest/rc_unnamed.log || \
		{ cat $(WORK_HOME)/selftest/rc_unnamed.log; echo "FAIL: rc_compare failed for another reason"; exit 1; }
	@echo "PASS: rc_compare refused the spoiled extraction"
	rm -rf $(WORK_HOME)/selftest/rc_unmatched && cp -r $(RC_COMPARE)/estimate $(WORK_HOME)/selftest/rc_unmatched
	awk -F '\t' 'NR == FNR {if (FNR == 1) drop = $$1; next} $$1 != drop' \
		$(RC_COMPARE)/extracted/endpoints_extracted_fast_min.tsv $(RC_COMPARE)/estimate/matched_placement_fast_min.tsv \
		> $(WORK_HOME)/selftest/rc_unmatched/matched_placement_fast_min.tsv
	@if python3 scripts/rc_compare.py $(FINAL_DIR)/$(DESIGN).def $(SIGNOFF_OUT)/parasitics/SS.spef \
		$(WORK_HOME)/selftest/rc_unmatched $(RC_COMPARE)/extracted $(RC_TCL) > $(WORK_HOME)/selftest/rc_unmatched.log 2>&1; then \
		echo "FAIL: rc_compare passed an estimate without the extraction's worst endpoint"; exit 1; fi
	@grep -q "FAIL rc_compare: placement hold FF: 1 of the 500 worst extracted endpoints have no estimate" \
		$(WORK_HOME)/selftest/rc_unmatched.log || \
		{ cat $(WORK_HOME)/selftest/rc_unmatched.log; echo "FAIL: rc_compare failed for another reason"; exit 1; }
	@echo "PASS: rc_compare refused the estimate without the extraction's worst endpoint"

.PHONY: rc-compare rc-compare-selftest
