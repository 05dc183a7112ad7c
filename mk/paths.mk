# PATH CLASSES
# Worst setup at SS and hold at FF of each path class, the hold buffers by
# class and the clock insertion, on the final netlist with sign-off's
# parasitics, constraints and libraries. Needs a sign-off run of the final
# layout in $(SIGNOFF_OUT) (parasitics/ and timing/func/).
PATH_CLASSES := $(WORK_HOME)/reports/path_classes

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
# report missing, and another with a path it cannot read.
path-classes-selftest:
	@test -f $(PATH_CLASSES)/path_classes.rst || { echo "Error: run make path-classes first"; exit 1; }
	rm -rf $(WORK_HOME)/selftest/paths_missing $(WORK_HOME)/selftest/paths_spoiled
	@mkdir -p $(WORK_HOME)/selftest
	cp -r $(PATH_CLASSES) $(WORK_HOME)/selftest/paths_missing
	rm $(WORK_HOME)/selftest/paths_missing/SS/kernel.0.pins.rpt
	cp -r $(PATH_CLASSES) $(WORK_HOME)/selftest/paths_spoiled
	sed -i 's/data arrival time/data arrived/' $(WORK_HOME)/selftest/paths_spoiled/FF/acs.0.pins.rpt
	@for spoiled in missing spoiled; do \
		if $(call path_format,$(WORK_HOME)/selftest/paths_$$spoiled) > $(WORK_HOME)/selftest/paths_$$spoiled.log 2>&1; then \
			echo "FAIL: the formatter passed the spoiled results paths_$$spoiled"; exit 1; fi; done
	@grep -q "no report SS/kernel.0.pins.rpt" $(WORK_HOME)/selftest/paths_missing.log && \
		grep -q "FF/acs.0.pins.rpt: a path without a data arrival time" $(WORK_HOME)/selftest/paths_spoiled.log || \
		{ cat $(WORK_HOME)/selftest/paths_*.log; echo "FAIL: the formatter failed for another reason"; exit 1; }
	@echo "PASS: the formatter refused both spoiled results"

.PHONY: path-classes path-classes-selftest
