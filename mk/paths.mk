# PATH CLASSES
# Worst setup at SS and hold at FF of each path class, the output groups
# with their reference register's other clock arrival, the hold buffers by
# class and the clock insertion, on the final netlist with sign-off's
# parasitics, constraints and libraries. Needs a sign-off run of the final
# layout in $(SIGNOFF_OUT) (parasitics/ and timing/func/).
PATH_CLASSES := $(WORK_HOME)/reports/path_classes
PATHS_SELFTEST := $(WORK_HOME)/selftest

# Sign-off reads its own copy of a library where it changed one (the clock
# gates' conditional arcs), so that copy is taken where it exists.
signoff_library = $(or $(wildcard $(abspath $(SIGNOFF_OUT))/liberty$(1)),$(1))

# Arguments: corner, libraries, threads.
path_run = PATHS_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" PATHS_LIBS="$(foreach lib,$(2),$(call signoff_library,$(lib)))" \
	PATHS_NETLIST=$(RELEASE_NETLIST) PATHS_TOP=$(DESIGN) PATHS_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/$(1).spef \
	PATHS_SDC=$(abspath $(SDC_FUNC)) PATHS_CORNER=$(1) PATHS_OUT=$(PATH_CLASSES) PATHS_HOLD_PATTERN='hold[0-9]+' \
	SIGNOFF_MODE=1 $(OPENROAD) -exit -no_init -threads $(3) scripts/path_classes.tcl > $(PATH_CLASSES)/$(1).log 2>&1

path_format = python3 scripts/path_classes.py $(1) --signoff $(SIGNOFF_OUT)/timing/func \
	--layout $(RELEASE_NETLIST) --signoff-run $(SIGNOFF_OUT)

# Both corners run side by side, three threads in all.
path-classes:
	@for file in $(RELEASE_NETLIST) $(SIGNOFF_OUT)/parasitics/SS.spef $(SIGNOFF_OUT)/parasitics/FF.spef \
		$(SIGNOFF_OUT)/timing/func/SS/sta.tsv $(SIGNOFF_OUT)/timing/func/FF/sta.tsv; do \
		test -f $$file || { echo "FAIL path-classes: no $$file"; exit 1; }; done
	rm -rf $(PATH_CLASSES)
	@mkdir -p $(PATH_CLASSES)
	@{ $(call path_run,SS,$(SYNTH_LIBS),2) & slow=$$!; $(call path_run,FF,$(FAST_LIBS),1) & fast=$$!; \
		status=0; wait $$slow || status=1; wait $$fast || status=1; exit $$status; } || \
		{ tail -3 $(PATH_CLASSES)/SS.log $(PATH_CLASSES)/FF.log; echo "FAIL path-classes: a timing session failed"; exit 1; }
	$(call path_format,$(PATH_CLASSES)) > $(PATH_CLASSES)/path_classes.rst
	@echo "Path classes in $(PATH_CLASSES)/path_classes.rst"

# The formatter must refuse a copy of the results with one class's setup
# report missing, another with a path it cannot read, and a third with the
# level outputs gone from the stricter reading at SS.
path-classes-selftest:
	@test -f $(PATH_CLASSES)/path_classes.rst || { echo "Error: run make path-classes first"; exit 1; }
	rm -rf $(PATHS_SELFTEST)/paths_missing $(PATHS_SELFTEST)/paths_spoiled $(PATHS_SELFTEST)/paths_stricter
	@mkdir -p $(PATHS_SELFTEST)
	cp -r $(PATH_CLASSES) $(PATHS_SELFTEST)/paths_missing
	rm $(PATHS_SELFTEST)/paths_missing/SS/kernel.0.pins.rpt
	cp -r $(PATH_CLASSES) $(PATHS_SELFTEST)/paths_spoiled
	sed -i 's/data arrival time/data arrived/' $(PATHS_SELFTEST)/paths_spoiled/FF/acs.0.pins.rpt
	cp -r $(PATH_CLASSES) $(PATHS_SELFTEST)/paths_stricter
	sed -i '/^levels\t/d' $(PATHS_SELFTEST)/paths_stricter/SS/stricter.tsv
	@for spoiled in missing spoiled stricter; do \
		if $(call path_format,$(PATHS_SELFTEST)/paths_$$spoiled) > $(PATHS_SELFTEST)/paths_$$spoiled.log 2>&1; then \
			echo "FAIL: the formatter passed the spoiled results paths_$$spoiled"; exit 1; fi; done
	@grep -q "no report SS/kernel.0.pins.rpt" $(PATHS_SELFTEST)/paths_missing.log && \
		grep -q "FF/acs.0.pins.rpt: a path without a data arrival time" $(PATHS_SELFTEST)/paths_spoiled.log && \
		grep -q "SS/stricter.tsv: no figures for the levels outputs" $(PATHS_SELFTEST)/paths_stricter.log || \
		{ cat $(PATHS_SELFTEST)/paths_*.log; echo "FAIL: the formatter failed for another reason"; exit 1; }
	@echo "PASS: the formatter refused all three spoiled results"

.PHONY: path-classes path-classes-selftest
