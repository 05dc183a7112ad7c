# HANDOFF: ABSTRACT
# The router's own writer gives the bounding square and the pins of the
# released layout, and the die and its notch blockage go to a file beside
# them. scripts/abstract.py then cuts the pins to the L and draws the
# obstructions anew, M1 to M8 over the L with a clearing around each signal
# pin of one track pitch or the layer's wide-metal spacing, whichever is
# more. The notch is left open on every layer for the top.
PYTHON_EXE    ?= python3
HANDOFF       := $(WORK_HOME)/handoff
ABSTRACT      := $(HANDOFF)/$(DESIGN).lef
ABSTRACT_WORK := $(WORK_HOME)/abstract
TECH_LEF      := $(firstword $(CELL_LEFS))

.PHONY: handoff handoff-abstract-check handoff-abstract-selftest

handoff: $(ABSTRACT)

$(ABSTRACT): $(RELEASE_DONE) scripts/write_abstract.tcl scripts/abstract.py tools/tools.mk
	@mkdir -p $(HANDOFF) $(ABSTRACT_WORK)
	$(call abstract_run,$(RELEASE_ODB),$(ABSTRACT_WORK)/$(DESIGN).lef)
	$(PYTHON_EXE) scripts/abstract.py $(TECH_LEF) $(ABSTRACT_WORK)/$(DESIGN).lef $(ABSTRACT_WORK)/$(DESIGN).outline $@.new
	mv $@.new $@

# CHECK
# Edges and layers of every port, the notch and the outline, read back with
# OpenROAD's LEF reader. The second argument replaces the interface note. A
# configuration of its own outline and parameters names the specification's
# section that gives the outline (ABSTRACT_SPEC_SECTION) and the parameters
# that differ from the interface note's (ABSTRACT_PARAMETERS).
abstract_check = CHECK_LEF=$(1) CHECK_TECH_LEF=$(TECH_LEF) CHECK_TOP=$(DESIGN) \
	CHECK_INTERFACE=$(or $(2),doc/interface.rst) CHECK_SPEC=doc/specification.rst \
	CHECK_SPEC_SECTION="$(ABSTRACT_SPEC_SECTION)" CHECK_PARAMETERS="$(ABSTRACT_PARAMETERS)" \
	$(OPENROAD) -python -exit -no_init -no_splash -threads 1 scripts/check_abstract.py

handoff-abstract-check: $(ABSTRACT)
	$(call abstract_check,$(ABSTRACT))

# Copies with a level pin on the north edge, a residual pin on M5, an M5
# obstruction over the notch and a coefficient pin short of the notch edge
# must each fail for their own reason, and so must the good abstract against
# a copy of the interface note that moves the level pins to the north edge.
SPOILED_NOTE := $(WORK_HOME)/selftest/interface_edge.rst

handoff-abstract-selftest: $(ABSTRACT)
	@mkdir -p $(WORK_HOME)/selftest
	python3 scripts/spoil_abstract.py $(ABSTRACT) $(WORK_HOME)/selftest/abstract
	sed '/^   \* - ``lvl_\*``$$/{n;s/^     - south edge under the corner square$$/     - north edge of the west leg/}' \
		doc/interface.rst > $(SPOILED_NOTE)
	@! cmp -s doc/interface.rst $(SPOILED_NOTE) || { echo "FAIL: no level row to spoil in doc/interface.rst"; exit 1; }
	@for spoiled in edge layer notch reach; do \
		if $(call abstract_check,$(WORK_HOME)/selftest/abstract_$$spoiled.lef) \
			> $(WORK_HOME)/selftest/abstract_$$spoiled.log 2>&1; then \
			echo "FAIL: the abstract check passed abstract_$$spoiled.lef"; exit 1; fi; done
	@if $(call abstract_check,$(ABSTRACT),$(SPOILED_NOTE)) > $(WORK_HOME)/selftest/interface_edge.log 2>&1; then \
		echo "FAIL: the abstract check passed $(SPOILED_NOTE)"; exit 1; fi
	@grep -qF "FAIL edge: lvl_data[0] on the north edge of the west leg, expected the south edge under the corner square" \
			$(WORK_HOME)/selftest/abstract_edge.log && \
		grep -qF "FAIL layer: res_data[0] on M5, expected M4 or M6 on the west edge" \
			$(WORK_HOME)/selftest/abstract_layer.log && \
		grep -qF "FAIL notch: M5 obstruction covers 100.0% of the notch" \
			$(WORK_HOME)/selftest/abstract_notch.log && \
		grep -qF "FAIL edge: coef_data[0] stops 0.128 um short of the notch's west edge" \
			$(WORK_HOME)/selftest/abstract_reach.log && \
		grep -qF "FAIL edge: lvl_data[0] on the south edge under the corner square, expected the north edge of the west leg" \
			$(WORK_HOME)/selftest/interface_edge.log || \
		{ cat $(WORK_HOME)/selftest/*.log; echo "FAIL: the abstract check failed for another reason"; exit 1; }
	@grep -h "^FAIL" $(WORK_HOME)/selftest/abstract_edge.log $(WORK_HOME)/selftest/abstract_layer.log \
		$(WORK_HOME)/selftest/abstract_notch.log $(WORK_HOME)/selftest/abstract_reach.log
	@grep -h "^FAIL" $(WORK_HOME)/selftest/interface_edge.log | head -3
	@echo "PASS: the abstract check refused all four spoiled copies and the spoiled interface note"
