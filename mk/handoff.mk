# HAND-OFF VIEWS
#   handoff-timing          the routed database, DEF and GDS, the final netlist, one SPEF and a
#                           late and an early Liberty model a corner, one SDC a mode and the
#                           macro clock table, all into $(BUILD_DIR)/handoff
#   handoff-spef-compare    the hand-off SPEF against sign-off's (SPEF_REFERENCE)
#   handoff-liberty-check   each corner's models at a small top against the flat netlist and SPEF,
#                           in the functional mode and, for scan_en, in the shift mode
#   handoff-liberty-selftest  the check must refuse models with one arc spoiled or missing
# Each timing session holds one corner and one thread; make -j 3 runs the
# corners side by side.
HANDOFF         := $(WORK_HOME)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_CHECK   := $(HANDOFF_WORK)/check
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
# Inputs that the functional mode holds and the shift mode times: their
# arcs come from a shift session at each corner.
HANDOFF_SHIFT_PORTS := scan_en
HANDOFF_SDC      = $(HANDOFF)/sdc/$(DESIGN)_$(1).sdc
HANDOFF_LIB      = $(foreach side,max min,$(HANDOFF)/lib/$(DESIGN)_$(1)_$(side).lib)
HANDOFF_SPEF     = $(HANDOFF)/spef/$(DESIGN)_$(1).spef
SPEF_REFERENCE  ?= $(SIGNOFF_OUT)/parasitics/SS.spef

# Via resistances in ohms a cut, as sign-off's extraction sets them: the
# technology LEF gives none.
CUT_RESISTANCE := V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

.PHONY: handoff-timing handoff-layout handoff-spef handoff-sdc handoff-liberty handoff-macro-clock \
	handoff-spef-compare handoff-liberty-check handoff-liberty-selftest

handoff-timing: handoff-layout handoff-spef handoff-sdc handoff-liberty handoff-macro-clock
handoff-layout: $(HANDOFF)/$(DESIGN).odb $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v
handoff-spef: $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SPEF,$(corner)))
handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_SDC,$(mode)))
handoff-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_LIB,$(corner)))
handoff-macro-clock: $(HANDOFF)/macro_clock.txt

# LAYOUT AND NETLIST
# Copies of the signed-off layout and the final netlist with scan.
$(HANDOFF)/$(DESIGN).odb: $(RELEASE_DONE)
	@mkdir -p $(dir $@)
	cp $(RELEASE_ODB) $@

$(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).gds: $(HANDOFF)/$(DESIGN).%: $(RELEASE_DONE)
	@mkdir -p $(dir $@)
	cp $(RELEASE_DIR)/$(DESIGN).$* $@

$(HANDOFF)/$(DESIGN).v: $(RELEASE_DONE)
	@mkdir -p $(dir $@)
	cp $(RELEASE_NETLIST) $@

# PARASITICS
# Extracted from the released DEF as sign-off extracts it. The rules hold one
# model, so the three corners get the same file; its date is cleared so that
# the text repeats.
$(HANDOFF_WORK)/$(DESIGN).spef: $(RELEASE_DONE) scripts/extract_spef.tcl
	@mkdir -p $(dir $@)
	EXTRACT_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" EXTRACT_DEF=$(RELEASE_DEF) EXTRACT_CUTS="$(CUT_RESISTANCE)" \
		EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_SPEF=$@.new \
		$(OPENROAD) -exit -no_init -threads 1 scripts/extract_spef.tcl > $(HANDOFF_WORK)/extract.log 2>&1 || \
		{ tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }
	sed -i '3s/^\*DATE .*/*DATE ""/' $@.new
	mv $@.new $@

$(HANDOFF)/spef/$(DESIGN)_%.spef: $(HANDOFF_WORK)/$(DESIGN).spef
	@mkdir -p $(dir $@)
	cp $< $@

handoff-spef-compare: $(call HANDOFF_SPEF,SS)
	@test -f $(SPEF_REFERENCE) || { echo "FAIL handoff-spef-compare: no $(SPEF_REFERENCE)"; exit 1; }
	python3 scripts/spef_compare.py $< $(SPEF_REFERENCE)

# LIBRARIES
# Run-time copies of the sequential libraries without the clock gates' 'when'
# conditions, as sign-off reads them: with them, a gate whose enable is tied
# high passes no edge and its registers go untimed.
corner_libs = $(foreach lib,$(subst _SS_,_$(1)_,$(SYNTH_LIBS)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_WORK)/lib/$(notdir $(lib)),$(lib)))

$(HANDOFF_WORK)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/' $< > $@.new
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $<) -gt 0 || { echo "Error: no clock gate condition in $<"; exit 1; }
	mv $@.new $@

# CONSTRAINTS
# The timer reads each mode's SDC on the netlist before the tree is known and
# writes it back flat; handoff_sdc.py then drops the driving cells, which
# the model would count into every arc, and names the reference register,
# except on rst_n where the configuration times it from the clock's edge
# (RESET_BOUND_AT_EDGE).
$(HANDOFF_WORK)/$(DESIGN)_%.sdc: $(RELEASE_DONE) constraints/$(DESIGN)_%.sdc scripts/handoff_sdc.tcl
	@mkdir -p $(dir $@)
	HANDOFF_LIBS="$(SYNTH_LIBS)" HANDOFF_NETLIST=$(RELEASE_NETLIST) HANDOFF_TOP=$(DESIGN) \
		HANDOFF_SDC=constraints/$(DESIGN)_$*.sdc HANDOFF_OUT=$@.new \
		$(STA) -no_init -exit -threads 1 scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || \
		{ tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	mv $@.new $@

$(HANDOFF_WORK)/$(DESIGN)_%.nodrive.sdc: $(HANDOFF_WORK)/$(DESIGN)_%.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/sdc/$(DESIGN)_%.sdc: $(HANDOFF_WORK)/$(DESIGN)_%.sdc scripts/handoff_sdc.py \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(corner)/arrivals.tsv)
	@mkdir -p $(dir $@)
	python3 scripts/handoff_sdc.py $< constraints/$(DESIGN)_$*.sdc $@ \
		--arrivals $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/$(corner)/arrivals.tsv) \
		$(if $(and $(RESET_BOUND_AT_EDGE),$(filter func,$*)),--at-edge rst_n)

# CORNER SESSIONS
# Each corner's models, its register clock arrivals and, at SS and FF, the
# macro clock rows, in a session that loads that corner alone. A shift
# session at the same corner measures the arcs of HANDOFF_SHIFT_PORTS first,
# and the functional session writes them into the models.
corner_session = HANDOFF_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" HANDOFF_DEF=$(RELEASE_DEF) \
	HANDOFF_LIBS="$(call corner_libs,$(1))" HANDOFF_SPEF=$(call HANDOFF_SPEF,$(1)) HANDOFF_CORNER=$(1) \
	SIGNOFF_HOME=$(SIGNOFF_HOME) $(OPENROAD) -exit -no_init -threads 1 scripts/handoff_corner.tcl

define corner_rules
$(HANDOFF_WORK)/$(1)/shift.done: $(call HANDOFF_SPEF,$(1)) $(HANDOFF_WORK)/$(DESIGN)_shift.nodrive.sdc \
		scripts/handoff_corner.tcl scripts/handoff_shift_checks.tcl scripts/handoff_tables.tcl $(call corner_libs,$(1))
$(HANDOFF_WORK)/$(1)/corner.done: $(call HANDOFF_SPEF,$(1)) $(HANDOFF_WORK)/$(DESIGN)_func.nodrive.sdc \
		$(HANDOFF_WORK)/$(1)/shift.done scripts/handoff_corner.tcl scripts/handoff_liberty.tcl \
		scripts/handoff_tables.tcl $(call corner_libs,$(1))
$(HANDOFF_CHECK)/$(1)/flat.done: $(call HANDOFF_SPEF,$(1)) $(call HANDOFF_SDC,func) \
		scripts/handoff_corner.tcl scripts/handoff_reset_arcs.tcl $(call corner_libs,$(1))
$(HANDOFF_CHECK)/$(1)/shift/flat.done: $(call HANDOFF_SPEF,$(1)) $(call HANDOFF_SDC,shift) \
		scripts/handoff_corner.tcl $(call corner_libs,$(1))

# The model's first comment names its target; nothing in it names a date or
# a path.
$(HANDOFF)/lib/$(DESIGN)_$(1)_%.lib: $(HANDOFF_WORK)/$(1)/model_%.lib
	@mkdir -p $$(dir $$@)
	{ echo "/* Written by make handoff (handoff-timing): $(DESIGN) at $(1), $$(model_$$*), from the released layout and its SPEF */"; \
		cat $$<; } > $$@.new
	@if grep -n '/work/\|/var/\|/tmp/' $$@.new; then echo "Error: a path in $$@"; exit 1; fi
	mv $$@.new $$@
endef
model_max := late delays for read_liberty -max
model_min := early delays for read_liberty -min
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call corner_rules,$(corner))))

$(HANDOFF_WORK)/%/shift.done:
	@mkdir -p $(dir $@)
	rm -f $@
	HANDOFF_SDC=$(HANDOFF_WORK)/$(DESIGN)_shift.nodrive.sdc HANDOFF_SHIFT_PORTS="$(HANDOFF_SHIFT_PORTS)" \
		HANDOFF_SHIFT_CHECKS=$(dir $@)shift_checks.tsv \
		$(call corner_session,$*) > $(dir $@)shift.log 2>&1 || { tail -20 $(dir $@)shift.log; exit 1; }
	touch $@

$(HANDOFF_WORK)/%/corner.done:
	@mkdir -p $(dir $@)
	rm -f $@
	HANDOFF_SDC=$(HANDOFF_WORK)/$(DESIGN)_func.nodrive.sdc HANDOFF_SHIFT_INPUTS=$(dir $@)shift_checks.tsv \
		HANDOFF_MODEL_MAX=$(dir $@)model_max.lib HANDOFF_MODEL_MIN=$(dir $@)model_min.lib \
		HANDOFF_ARRIVALS=$(dir $@)arrivals.tsv $(if $(filter SS FF,$*),HANDOFF_MACROS=$(dir $@)macros.tsv) \
		$(call corner_session,$*) > $(dir $@)corner.log 2>&1 || { tail -20 $(dir $@)corner.log; exit 1; }
	touch $@

$(HANDOFF_WORK)/%/arrivals.tsv $(HANDOFF_WORK)/%/model_max.lib $(HANDOFF_WORK)/%/model_min.lib: $(HANDOFF_WORK)/%/corner.done ;
$(HANDOFF_WORK)/%/macros.tsv: $(HANDOFF_WORK)/%/corner.done ;

$(HANDOFF)/macro_clock.txt: $(HANDOFF_WORK)/SS/macros.tsv $(HANDOFF_WORK)/FF/macros.tsv scripts/handoff_macro_table.py
	python3 scripts/handoff_macro_table.py handoff-timing $@ \
		SS=$(HANDOFF_WORK)/SS/macros.tsv FF=$(HANDOFF_WORK)/FF/macros.tsv

# LIBERTY CHECK
# Each corner's models stand as one cell in a top with the block's own ports
# and the hand-off SDC of the functional mode, its reference registers
# replaced by their clock arrivals in the flat timing. The top reads the late
# model with -max and the early one with -min and sets its instance's derate
# to 1, because the models already hold sign-off's derates. Every port's
# setup and hold slack must agree with the flat netlist's and SPEF's, with
# derates, within LIBERTY_TOLERANCE, and so must each reset's delay from its
# pin to every output that it reaches, latest and earliest: the resets' paths
# to the outputs leave the slack comparison, since under their bounds the
# block's timer drops the output delay's reference arrival, which a top that
# holds the delays as numbers cannot follow, but a top follows their arcs.
# The tables hold the SDC's zero slews and 10 fF load as points, so the check
# reads them without interpolation and the two sides agreed to the 0.01 ps
# of rounding at every corner. The tolerance leaves room for the timer's
# incremental rounding on another layout and stays under the 2 ps that the
# release asks for. A model with the wrong corner's delays is off by 100 ps
# and more. In the shift mode the same top reads the hand-off SDC of that
# mode, and only HANDOFF_SHIFT_PORTS are compared, each of which must be
# timed on both sides: the other ports' arcs are the functional mode's.
LIBERTY_TOLERANCE ?= 0.5

$(HANDOFF_CHECK)/%/flat.done:
	@mkdir -p $(dir $@)
	rm -f $@
	HANDOFF_SDC=$(call HANDOFF_SDC,func) HANDOFF_PORTS=$(dir $@)ports.tsv HANDOFF_REFERENCES=$(dir $@)references.tsv \
		HANDOFF_RESET_ARCS=$(dir $@)reset_arcs.tsv \
		$(call corner_session,$*) > $(dir $@)flat.log 2>&1 || { tail -20 $(dir $@)flat.log; exit 1; }
	touch $@

$(HANDOFF_CHECK)/%/shift/flat.done:
	@mkdir -p $(dir $@)
	rm -f $@
	HANDOFF_SDC=$(call HANDOFF_SDC,shift) HANDOFF_PORTS=$(dir $@)ports.tsv HANDOFF_REFERENCES=$(dir $@)references.tsv \
		$(call corner_session,$*) > $(dir $@)flat.log 2>&1 || { tail -20 $(dir $@)flat.log; exit 1; }
	touch $@

# The late and early models, the flat folder, the corner and the folder for
# the top and its table
liberty_check = env CHECK_MODEL_MAX=$(1) CHECK_MODEL_MIN=$(2) CHECK_NETLIST=$(RELEASE_NETLIST) \
	CHECK_SDC=$(call HANDOFF_SDC,func) CHECK_REFERENCES=$(3)/references.tsv CHECK_FLAT=$(3)/ports.tsv \
	CHECK_RESET_ARCS=$(3)/reset_arcs.tsv \
	CHECK_CORNER=$(4) CHECK_TOLERANCE=$(LIBERTY_TOLERANCE) CHECK_WORK=$(5) CHECK_REPORT=$(5)/table.txt \
	$(STA) -no_init -exit -threads 1 scripts/handoff_liberty_check.tcl

# The same in the shift mode, with the shift flat folder
shift_liberty_check = env CHECK_MODEL_MAX=$(1) CHECK_MODEL_MIN=$(2) CHECK_NETLIST=$(RELEASE_NETLIST) \
	CHECK_SDC=$(call HANDOFF_SDC,shift) CHECK_REFERENCES=$(3)/references.tsv CHECK_FLAT=$(3)/ports.tsv \
	CHECK_MODE=shift CHECK_PORTS="$(HANDOFF_SHIFT_PORTS)" \
	CHECK_CORNER=$(4) CHECK_TOLERANCE=$(LIBERTY_TOLERANCE) CHECK_WORK=$(5) CHECK_REPORT=$(5)/table.txt \
	$(STA) -no_init -exit -threads 1 scripts/handoff_liberty_check.tcl

$(HANDOFF_CHECK)/%/check.done: $(HANDOFF_CHECK)/%/flat.done $(call HANDOFF_LIB,%) scripts/handoff_liberty_check.tcl \
		scripts/handoff_reset_arcs.tcl
	rm -f $@
	@$(call liberty_check,$(word 1,$(call HANDOFF_LIB,$*)),$(word 2,$(call HANDOFF_LIB,$*)),$(HANDOFF_CHECK)/$*,$*,$(HANDOFF_CHECK)/$*) \
		> $(HANDOFF_CHECK)/$*/check.log 2>&1; status=$$?; grep -v '^Warning' $(HANDOFF_CHECK)/$*/check.log; exit $$status
	touch $@

$(HANDOFF_CHECK)/%/shift/check.done: $(HANDOFF_CHECK)/%/shift/flat.done $(call HANDOFF_LIB,%) \
		scripts/handoff_liberty_check.tcl
	rm -f $@
	@$(call shift_liberty_check,$(word 1,$(call HANDOFF_LIB,$*)),$(word 2,$(call HANDOFF_LIB,$*)),$(HANDOFF_CHECK)/$*/shift,$*,$(HANDOFF_CHECK)/$*/shift) \
		> $(HANDOFF_CHECK)/$*/shift/check.log 2>&1; status=$$?; grep -v '^Warning' $(HANDOFF_CHECK)/$*/shift/check.log; exit $$status
	touch $@

handoff-liberty-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(corner)/check.done $(HANDOFF_CHECK)/$(corner)/shift/check.done)

# Copies of the SS models with the clock-to-output of coef_last raised by
# 50 ps must fail the check on that port, for setup by the late model and
# for hold by the early one; copies with the delay from rst_n to dec_valid
# raised by 50 ps must fail it on that reset arc, latest and earliest; copies
# without scan_en's setup and hold arcs must fail the shift check on both.
handoff-liberty-selftest: $(HANDOFF_CHECK)/SS/flat.done $(HANDOFF_CHECK)/SS/shift/flat.done $(call HANDOFF_LIB,SS)
	@mkdir -p $(HANDOFF_CHECK)/selftest
	python3 scripts/spoil_liberty.py $(word 1,$(call HANDOFF_LIB,SS)) $(HANDOFF_CHECK)/selftest/$(DESIGN)_max.lib coef_last 50
	python3 scripts/spoil_liberty.py $(word 2,$(call HANDOFF_LIB,SS)) $(HANDOFF_CHECK)/selftest/$(DESIGN)_min.lib coef_last 50
	@if $(call liberty_check,$(HANDOFF_CHECK)/selftest/$(DESIGN)_max.lib,$(HANDOFF_CHECK)/selftest/$(DESIGN)_min.lib,$(HANDOFF_CHECK)/SS,SS,$(HANDOFF_CHECK)/selftest) \
		> $(HANDOFF_CHECK)/selftest/check.log 2>&1; then \
		echo "FAIL: the Liberty check passed a spoiled model"; exit 1; fi
	@grep -q "^  coef_last max: model" $(HANDOFF_CHECK)/selftest/check.log && \
		grep -q "^  coef_last min: model" $(HANDOFF_CHECK)/selftest/check.log && \
		grep -q "^FAIL handoff-liberty-check SS: 2 port slacks and 0 reset arcs differ by more than the tolerance" $(HANDOFF_CHECK)/selftest/check.log || \
		{ grep -v '^Warning' $(HANDOFF_CHECK)/selftest/check.log; echo "FAIL: the check failed for another reason"; exit 1; }
	@grep "^  coef_last\|^FAIL" $(HANDOFF_CHECK)/selftest/check.log
	@echo "PASS: the Liberty check refused the spoiled model"
	python3 scripts/spoil_liberty.py $(word 1,$(call HANDOFF_LIB,SS)) $(HANDOFF_CHECK)/selftest/$(DESIGN)_reset_max.lib dec_valid 50 rst_n
	python3 scripts/spoil_liberty.py $(word 2,$(call HANDOFF_LIB,SS)) $(HANDOFF_CHECK)/selftest/$(DESIGN)_reset_min.lib dec_valid 50 rst_n
	@mkdir -p $(HANDOFF_CHECK)/selftest/reset
	@if $(call liberty_check,$(HANDOFF_CHECK)/selftest/$(DESIGN)_reset_max.lib,$(HANDOFF_CHECK)/selftest/$(DESIGN)_reset_min.lib,$(HANDOFF_CHECK)/SS,SS,$(HANDOFF_CHECK)/selftest/reset) \
		> $(HANDOFF_CHECK)/selftest/reset/check.log 2>&1; then \
		echo "FAIL: the Liberty check passed a spoiled reset arc"; exit 1; fi
	@grep -q "^  rst_n dec_valid max: model .* (reset arc)" $(HANDOFF_CHECK)/selftest/reset/check.log && \
		grep -q "^  rst_n dec_valid min: model .* (reset arc)" $(HANDOFF_CHECK)/selftest/reset/check.log && \
		grep -q "^FAIL handoff-liberty-check SS: 0 port slacks and 2 reset arcs differ by more than the tolerance" $(HANDOFF_CHECK)/selftest/reset/check.log || \
		{ grep -v '^Warning' $(HANDOFF_CHECK)/selftest/reset/check.log; echo "FAIL: the check failed for another reason"; exit 1; }
	@grep "^  rst_n\|^FAIL" $(HANDOFF_CHECK)/selftest/reset/check.log
	@echo "PASS: the Liberty check refused the spoiled reset arc"
	@mkdir -p $(HANDOFF_CHECK)/selftest/shift
	python3 scripts/drop_liberty_checks.py $(word 1,$(call HANDOFF_LIB,SS)) $(HANDOFF_CHECK)/selftest/shift/$(DESIGN)_max.lib scan_en
	python3 scripts/drop_liberty_checks.py $(word 2,$(call HANDOFF_LIB,SS)) $(HANDOFF_CHECK)/selftest/shift/$(DESIGN)_min.lib scan_en
	@if $(call shift_liberty_check,$(HANDOFF_CHECK)/selftest/shift/$(DESIGN)_max.lib,$(HANDOFF_CHECK)/selftest/shift/$(DESIGN)_min.lib,$(HANDOFF_CHECK)/SS/shift,SS,$(HANDOFF_CHECK)/selftest/shift) \
		> $(HANDOFF_CHECK)/selftest/shift/check.log 2>&1; then \
		echo "FAIL: the Liberty check passed a model without scan_en's arcs"; exit 1; fi
	@grep -q "^  scan_en max: flat slack .* none in the model" $(HANDOFF_CHECK)/selftest/shift/check.log && \
		grep -q "^  scan_en min: flat slack .* none in the model" $(HANDOFF_CHECK)/selftest/shift/check.log && \
		grep -q "^FAIL handoff-liberty-check SS shift: 2 port slacks and 0 reset arcs differ by more than the tolerance" $(HANDOFF_CHECK)/selftest/shift/check.log || \
		{ grep -v '^Warning' $(HANDOFF_CHECK)/selftest/shift/check.log; echo "FAIL: the check failed for another reason"; exit 1; }
	@grep "^  scan_en\|^FAIL" $(HANDOFF_CHECK)/selftest/shift/check.log
	@echo "PASS: the Liberty check refused the model without scan_en's arcs"

# The corner sessions' and the SDC reader's outputs stay for inspection.
.SECONDARY: $(HANDOFF_WORK)/$(DESIGN).spef \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(DESIGN)_$(mode).sdc $(HANDOFF_WORK)/$(DESIGN)_$(mode).nodrive.sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_WORK)/$(corner)/,model_max.lib model_min.lib arrivals.tsv macros.tsv \
		shift_checks.tsv))
