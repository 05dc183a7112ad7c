# PARASITIC CORRELATION
# The flow's estimates on its global route against sign-off's extraction of
# the final layout, into $(BUILD_DIR)/rc_compare/rc_compare.txt. Nothing is
# rebuilt, so the layout and its sign-off run (SIGNOFF_OUT) must exist. For
# the platform's values: RC_TCL=$(PLATFORM_DIR)/setRC.tcl RC_CLOCK_LAYER=M5.
RC_TCL         ?= flow/rc.tcl
RC_CLOCK_LAYER ?=
RC_THREADS     ?= 2
RC_COMPARE     := $(WORK_HOME)/rc_compare
RC_INPUTS       = $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc \
	$(FINAL_DIR)/$(DESIGN).def $(SIGNOFF_OUT)/parasitics/SS.spef $(SIGNOFF_OUT)/parasitics/FF.spef \
	$(SIGNOFF_OUT)/report.json $(RC_TCL)

rc_session = CMP_SLOW_LIBS="$(SYNTH_LIBS)" CMP_FAST_LIBS="$(FAST_LIBS)" CMP_ODB=$(RESULTS)/$(1).odb \
	CMP_SDC=$(RESULTS)/$(1).sdc CMP_OUT=$(RC_COMPARE)/$(2) $(3) \
	$(PNR_EXE) -exit -no_init -threads $(RC_THREADS) scripts/rc_compare.tcl > $(RC_COMPARE)/$(2).log 2>&1

# Both sessions run side by side, with RC_THREADS each.
rc-compare:
	@missing=; for file in $(RC_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
		if [ -n "$$missing" ]; then echo "FAIL rc-compare: missing$$missing"; exit 1; fi
	rm -rf $(RC_COMPARE) && mkdir -p $(RC_COMPARE)
	@echo "rc-compare: estimates on 5_1_grt, sign-off's extraction on 6_final"
	@$(call rc_session,5_1_grt,estimate,CMP_RC=$(abspath $(RC_TCL)) CMP_CLOCK_LAYER=$(RC_CLOCK_LAYER)) & estimate=$$!; \
	$(call rc_session,6_final,extracted,CMP_SPEF_SLOW=$(abspath $(SIGNOFF_OUT))/parasitics/SS.spef \
		CMP_SPEF_FAST=$(abspath $(SIGNOFF_OUT))/parasitics/FF.spef) & extracted=$$!; \
	status=0; wait $$estimate || { tail -5 $(RC_COMPARE)/estimate.log; status=1; }; \
	wait $$extracted || { tail -5 $(RC_COMPARE)/extracted.log; status=1; }; exit $$status
	python3 scripts/rc_compare.py $(FINAL_DIR)/$(DESIGN).def $(SIGNOFF_OUT)/parasitics/SS.spef \
		$(RC_COMPARE)/estimate $(RC_COMPARE)/extracted $(RC_TCL) --report $(SIGNOFF_OUT)/report.json \
		$(if $(RC_CLOCK_LAYER),--clock-layer $(RC_CLOCK_LAYER)) > $(RC_COMPARE)/rc_compare.txt.new
	mv $(RC_COMPARE)/rc_compare.txt.new $(RC_COMPARE)/rc_compare.txt
	@cat $(RC_COMPARE)/rc_compare.txt

# A copy of the extraction with every tenth line of its name map dropped must
# fail, as a tenth of its nets then match no routed net.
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

.PHONY: rc-compare rc-compare-selftest
