SHELL := /bin/bash

# CONFIGURATION
# One RTL serves two configurations: rdoq, the three-lane engine of release
# 1.2, and rdoq4, its four-lane derivative. CONFIG names the configuration's
# sign-off file, build folder and own make include (mk/config_CONFIG.mk, read
# after the shared settings here); the flow reads flow/CONFIG.mk after
# flow/config.mk. Both keep the top and cell name rdoq.
CONFIG    ?= rdoq
DESIGN    := rdoq
BUILD_DIR ?= build/$(CONFIG)
DESIGN_JSON := design.json
RTL_DEFINES :=
VIEW_NAME := rdoq
include mk/config_$(CONFIG).mk
export RDOQ_CONFIG := $(CONFIG)
RTL_FILES ?= rtl/rdoq_pkg.sv $(filter-out rtl/rdoq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC  ?= constraints/rdoq_func.sdc
# Settings that a configuration gives the constraints (mk/config_CONFIG.mk
# exports them); each stage that reads the constraints hashes them. Empty for
# rdoq, so its hashes stay as they were.
SDC_SETTINGS = $(if $(RESET_BOUND_AT_EDGE),RESET_BOUND_AT_EDGE=$(RESET_BOUND_AT_EDGE))
THREADS   ?= 4

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
STA          ?= sta

WORK_HOME := $(abspath $(BUILD_DIR))
RESULTS   := $(WORK_HOME)/results/asap7/$(DESIGN)/base
NETLIST   := $(WORK_HOME)/synth/$(DESIGN).v
HASHES    := $(WORK_HOME)/hash

# LIBRARIES
VTS         := L R SL
MACROS      := fakeram_256x64 fakeregfile_64x64 fakeram7_64x28
MACRO_LIBS  := $(foreach name,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
MACRO_LEFS  := $(foreach name,$(MACROS),$(PLATFORM_DIR)/lef/$(name).lef)
SYNTH_LIBS  := $(foreach vt,$(VTS),$(filter-out %FAKE.lib,$(sort \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*)))) $(MACRO_LIBS)
CELL_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The platform's list, and DFFHQx4, which has no scan twin: flops map to
# DFFHQN and are swapped to SDFH after the floorplan. The platform overwrites
# DONT_USE_CELLS, so the flow gets it on its command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

include tools/tools.mk

FLOORPLAN_HOOKS := flow/config.mk flow/$(CONFIG).mk flow/floorplan.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl \
	flow/pdn_pins.tcl $(wildcard flow/scan_swap.tcl) scripts/netlist_size.tcl
PLACE_HOOKS     := flow/global_place.tcl $(wildcard flow/scan_stitch.tcl) $(CONFIG_PLACE_HOOKS)
SDC_SHIFT       ?= constraints/rdoq_shift.sdc
REPORTS         := $(WORK_HOME)/reports
PICTURE         := $(WORK_HOME)/$(VIEW_NAME).png
LAYOUT_DEF       = $(lastword $(wildcard $(RESULTS)/3_place.def $(WORK_HOME)/final/$(DESIGN).def $(WORK_HOME)/release/$(DESIGN).def))

# TARGETS
#   synth                     synthesis into $(BUILD_DIR)/synth, with the stages that guide the equivalence check
#   floorplan                 flow stage 2: the L, pins, scan flops, macros, taps and power grid
#   place                     flow stage 3, then fails on a constraint that matches nothing, an
#                             unconstrained endpoint, an illegal macro or an unconnected supply, and
#                             writes the placed timing (WNS, TNS, 20 worst paths) into reports/
#   cts                       flow stage 4: the clock tree with the macros on its leaves, repair on the
#                             built tree, and the clock figures at SS and FF into reports/
#   route                     flow stage 5: global route, which must end without overflow, detailed
#                             route and fill cells, then the clock figures at SS and FF
#   final                     flow stage 6 and the GDS merge; final/rdoq.def and final/rdoq.gds
#   equiv                     the placed netlist against the RTL, scan_en held at 0 and scan_out left out
#   early                     sign-off's early checks (constraints, taps) on the placed DEF
#   picture                   a PNG of the latest layout, $(BUILD_DIR)/rdoq.png
#   doc-picture               copies that PNG to doc/rdoq_layout.png
#   check-floorplan           the floorplan rules on the placed DEF
#   check-floorplan-selftest  the floorplan rules must refuse a spoiled copy
#   square-density            cell density in each square of the L
#   ir-estimate               static drop of VDD and VSS on the placed design, into reports/
#   scan-en-report            scan_en's worst paths and its tree's slews on the placed design at SS and
#                             FF, in the shift mode (SCAN_EN_SDC), into reports/scan_en/
# Each stage reruns only when the content of its inputs changes, and keeps its
# databases under results/.
.PHONY: synth floorplan place cts route final equiv early picture notch-picture doc-picture check-floorplan \
	check-floorplan-selftest square-density ir-estimate scan-en-report FORCE
FORCE:

synth: $(NETLIST)
floorplan: $(WORK_HOME)/floorplan.done
place: $(WORK_HOME)/place_checks.done
cts: $(WORK_HOME)/cts.done
route: $(WORK_HOME)/route.done
final: $(WORK_HOME)/final.done
equiv: $(WORK_HOME)/equiv.done

# CONTENT HASHES
# A stage reruns when the hash of its inputs changes. The hash file is only
# rewritten then, so its date moves with its content.
define update_hash
	@mkdir -p $(HASHES)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(HASHES)/synth: FORCE
	@test -n "$(filter %/$(DESIGN).sv,$(RTL_FILES))" || { echo "Error: no $(DESIGN).sv among the RTL files"; exit 1; }
	$(call update_hash,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,\
		"$(SYNTH_VERSION)" $(SYNTH_LIBS) "$(DONT_USE)" $(RTL_DEFINES) $(SDC_SETTINGS))

$(HASHES)/floorplan: $(NETLIST) FORCE
	$(call update_hash,$(NETLIST) $(FLOORPLAN_HOOKS) tools/tools.mk,"$(PNR_VERSION)" "$(DONT_USE)" $(SDC_SETTINGS))

$(HASHES)/place: $(HASHES)/floorplan FORCE
	$(call update_hash,$(HASHES)/floorplan $(PLACE_HOOKS),"$(PNR_VERSION)")

$(HASHES)/place_checks: $(HASHES)/place FORCE
	$(call update_hash,$(HASHES)/place scripts/check_sdc.tcl scripts/check_place.tcl $(SDC_FUNC) $(SDC_SHIFT),\
		$(SYNTH_LIBS) $(SDC_SETTINGS))

# The reference is the RTL that synthesis read, so the synthesis inputs count too.
$(HASHES)/equiv: $(HASHES)/place $(HASHES)/synth FORCE
	$(call update_hash,$(HASHES)/place $(HASHES)/synth scripts/eq_netlist.tcl tools/tools.mk,"$(EQ_VERSION)")

# SYNTHESIS
# Synthesis reads a copy of the RTL, which the equivalence check takes as its
# reference later, so that both see the same text while the RTL moves on.
RTL_COPY := $(WORK_HOME)/synth/rtl
RTL_COPY_FILES = $(addprefix $(RTL_COPY)/,$(notdir $(RTL_FILES)))

$(NETLIST): $(HASHES)/synth
	@mkdir -p $(dir $@)
	rm -rf $(WORK_HOME)/synth/stages $(RTL_COPY)
	mkdir -p $(RTL_COPY) && cp $(RTL_FILES) $(RTL_COPY)/
	$(call synth_run,$@.new,$(RTL_COPY_FILES)) 2>&1 | tee $(WORK_HOME)/synth/synth.log; test $${PIPESTATUS[0]} -eq 0
	cp $(SDC_FUNC) $(WORK_HOME)/synth/$(DESIGN).sdc
	mv $@.new $@

# FLOORPLAN
$(WORK_HOME)/floorplan.done: $(HASHES)/floorplan
	rm -f $@ $(WORK_HOME)/place.done $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	@mkdir -p $(RESULTS)
	SIZE_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SIZE_NETLIST=$(NETLIST) SIZE_TOP=$(DESIGN) \
		SIZE_OUT=$(WORK_HOME)/die.mk $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/netlist_size.tcl
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(WORK_HOME)/synth/$(DESIGN).sdc $(RESULTS)/1_2_yosys.sdc
	$(call orfs_run,do-1_synth do-floorplan)
	$(call def_run,$(RESULTS)/2_floorplan.odb,$(RESULTS)/2_floorplan.def)
	touch $@

# PLACEMENT
$(WORK_HOME)/place.done: $(HASHES)/place $(WORK_HOME)/floorplan.done
	rm -f $@ $(RESULTS)/3_*
	$(call orfs_run,do-place)
	$(call def_run,$(RESULTS)/3_place.odb,$(RESULTS)/3_place.def,$(RESULTS)/3_place.v)
	touch $@

# CLOCK TREE
# The tree and its repair, then the clock figures at both corners from the
# tree's DEF (reports/clock_cts_*.txt and macro_clock.rst).
CTS_HOOKS := flow/cts.tcl flow/cts_post.tcl flow/rc.tcl
FAST_LIBS := $(subst _SS_,_FF_,$(SYNTH_LIBS))

$(HASHES)/cts: $(HASHES)/place FORCE
	$(call update_hash,$(HASHES)/place $(CTS_HOOKS) tools/tools.mk,"$(PNR_VERSION)" "$(PNR_CTS_ARGS)")

# Each corner has a session of its own, and both run side by side.
# A third argument names a folder of sign-off's parasitics (SS.spef, FF.spef),
# which then stand in for the placement estimates.
clock_report = rm -f $(REPORTS)/macro_clock_$(2)_*.tsv $(REPORTS)/clock_$(2)_*.txt; pids=; for corner in slow fast; do \
	libs="$(SYNTH_LIBS)"; spef=SS.spef; [ $$corner = fast ] && { libs="$(FAST_LIBS)"; spef=FF.spef; }; \
	$(if $(3),CLOCK_SPEF=$(3)/$$spef) \
	CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" CHECK_DEF=$(1) CHECK_LIBS="$$libs" CHECK_SDC=$(SDC_FUNC) \
		CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_REPORTS=$(REPORTS) CLOCK_STAGE=$(2) CLOCK_CORNER=$$corner \
		SIGNOFF_MODE=1 $(OPENROAD) -exit -no_init -threads 2 scripts/clock_report.tcl \
		> $(REPORTS)/clock_$(2)_$$corner.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast; do cat $(REPORTS)/clock_$(2)_$$corner.txt 2>/dev/null || \
		{ tail -5 $(REPORTS)/clock_$(2)_$$corner.log; status=1; }; done; exit $$status

$(WORK_HOME)/cts.done: $(HASHES)/cts $(WORK_HOME)/place.done
	rm -f $@ $(WORK_HOME)/route.done $(RESULTS)/4_*
	@mkdir -p $(REPORTS)
	$(call orfs_run,do-cts)
	$(call def_run,$(RESULTS)/4_cts.odb,$(RESULTS)/4_cts.def)
	@$(call clock_report,$(RESULTS)/4_cts.def,cts)
	touch $@

# ROUTING
# Detailed routing starts only from a global route without overflow, or, in
# a configuration that sets ROUTE_OVER_ADJUSTED, with overflow only over the
# adjusted capacity and free tracks left under it. The
# clock figures of the routed design use placement estimates, as the router's
# DEF extracts too light here; sign-off's SPEF gives the true ones
# (CLOCK_SPEF).
LOG_DIR := $(WORK_HOME)/logs/asap7/$(DESIGN)/base

$(HASHES)/route: $(HASHES)/cts FORCE
	$(call update_hash,$(HASHES)/cts flow/global_route.tcl $(wildcard flow/$(CONFIG)_route.mk flow/$(CONFIG)_global_route.tcl),"$(PNR_VERSION)")

$(WORK_HOME)/route.done: $(HASHES)/route $(WORK_HOME)/cts.done
	rm -f $@ $(WORK_HOME)/final.done $(RESULTS)/5_* $(RESULTS)/6_*
	@# A route without overflow writes no congestion report, so an earlier one would stay.
	rm -f $(WORK_HOME)/reports/asap7/$(DESIGN)/base/congestion*.rpt
	$(call orfs_run,do-5_1_grt)
	@overflow=$$($(call grt_overflow,$(LOG_DIR)/5_1_grt.log)); \
		if [ "$$overflow" != 0 ] && [ -n "$(ROUTE_OVER_ADJUSTED)" ] && $(call grt_free_tracks,$(LOG_DIR)/5_1_grt.log); then \
			echo "WARN global route: overflow $$overflow over the adjusted capacity, with free tracks (ROUTE_OVER_ADJUSTED)"; \
		elif [ "$$overflow" != 0 ]; then echo "FAIL global route: overflow $$overflow"; exit 1; \
		else echo "PASS global route: no overflow"; fi
	$(call orfs_run,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call def_run,$(RESULTS)/5_route.odb,$(RESULTS)/5_route.def)
	@$(call clock_report,$(RESULTS)/5_route.def,route)
	touch $@

# FINAL
# The flow's final report and its KLayout merge; the DEF for sign-off comes
# from the final database, with the notch's obstructions kept.
FINAL_DIR := $(WORK_HOME)/final

$(HASHES)/final: $(HASHES)/route FORCE
	$(call update_hash,$(HASHES)/route,"$(PNR_VERSION)" "$$(klayout -v)")

$(WORK_HOME)/final.done: $(HASHES)/final $(WORK_HOME)/route.done
	rm -f $@ $(RESULTS)/6_* $(FINAL_DIR)/$(DESIGN).*
	@mkdir -p $(FINAL_DIR)
	$(call orfs_run,do-finish do-gds)
	$(call def_run,$(RESULTS)/6_final.odb,$(FINAL_DIR)/$(DESIGN).def)
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN).gds
	touch $@

# RELEASED LAYOUT
# Checks, hand-off views and sign-off read the final layout.
RELEASE_DIR     := $(FINAL_DIR)
RELEASE_DONE    := $(WORK_HOME)/final.done
RELEASE_ODB     := $(RESULTS)/6_final.odb
RELEASE_DEF     := $(RELEASE_DIR)/$(DESIGN).def
RELEASE_GDS     := $(RELEASE_DIR)/$(DESIGN).gds
RELEASE_NETLIST := $(RESULTS)/6_final.v

# PLACEMENT CHECKS
# The constraints are read alone first, as sign-off reads them, and any
# pattern that matches nothing fails. The placed design is then checked and
# timed at the slow corner with ideal clocks and estimated wires, in the
# functional mode as sign-off sets it (SIGNOFF_MODE): the flow's own reading
# leaves scan_en and scan_mode free for hold repair, and every scan enable
# pin would then count as unconstrained.
$(WORK_HOME)/place_checks.done: $(HASHES)/place_checks $(WORK_HOME)/place.done
	rm -f $@
	@mkdir -p $(REPORTS)
	SIGNOFF_MODE=1 CHECK_LIBS="$(SYNTH_LIBS)" CHECK_NETLIST=$(RESULTS)/3_place.v CHECK_TOP=$(DESIGN) \
		CHECK_SDC="$(SDC_FUNC) $(SDC_SHIFT)" $(STA) -no_init -exit -threads $(THREADS) scripts/check_sdc.tcl \
		> $(REPORTS)/sdc_check.log 2>&1 || { cat $(REPORTS)/sdc_check.log; exit 1; }
	@if sed -n '/^Reading /,$$p' $(REPORTS)/sdc_check.log | grep -E "Warning|Error"; then \
		echo "FAIL constraints: a pattern matches nothing (reports/sdc_check.log)"; exit 1; fi
	@echo "PASS constraints: every pattern of $(SDC_FUNC) and $(SDC_SHIFT) matches"
	SIGNOFF_MODE=1 CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" CHECK_DEF=$(RESULTS)/3_place.def CHECK_LIBS="$(SYNTH_LIBS)" \
		CHECK_SDC=$(SDC_FUNC) CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_REPORTS=$(REPORTS) \
		$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_place.tcl 2>&1 | tee $(REPORTS)/place_check.log; \
		test $${PIPESTATUS[0]} -eq 0
	touch $@

# SCAN ENABLE REPORT
# Ideal clocks and placement estimates, one session a corner, both side by
# side. The report is named after the constraints file, so that two
# versions of the shift mode can stand beside each other.
SCAN_EN_SDC ?= $(SDC_SHIFT)
SCAN_EN_NAME = $(basename $(notdir $(SCAN_EN_SDC)))

scan-en-report: $(WORK_HOME)/place.done
	@mkdir -p $(REPORTS)/scan_en
	@pids=; for corner in SS FF; do libs="$(SYNTH_LIBS)"; [ $$corner = FF ] && libs="$(FAST_LIBS)"; \
		REPORT_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" REPORT_DEF=$(RESULTS)/3_place.def REPORT_LIBS="$$libs" \
		REPORT_SDC=$(SCAN_EN_SDC) REPORT_RC=$(PLATFORM_DIR)/setRC.tcl REPORT_CORNER=$$corner SIGNOFF_MODE=1 \
		$(OPENROAD) -exit -no_init -threads 2 scripts/scan_en_report.tcl \
		> $(REPORTS)/scan_en/$(SCAN_EN_NAME)_$$corner.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in SS FF; do log=$(REPORTS)/scan_en/$(SCAN_EN_NAME)_$$corner.log; \
		sed -n '/^SCAN_EN TREE/,$$p' $$log > $(REPORTS)/scan_en/$(SCAN_EN_NAME)_$$corner.txt; \
		grep -q '^SCAN_EN TREE' $$log || { tail -5 $$log; status=1; }; done; \
	[ $$status = 0 ] && echo "scan_en reports in $(REPORTS)/scan_en/$(SCAN_EN_NAME)_SS.txt and _FF.txt"; exit $$status

# EQUIVALENCE
# The scan outputs leave the reference and a copy of the placed netlist, and
# scan_en is held low, so that the chains are judged as capture logic only.
$(WORK_HOME)/equiv.done: $(HASHES)/equiv $(WORK_HOME)/place.done
	rm -rf $@ $(WORK_HOME)/equiv
	@mkdir -p $(WORK_HOME)/equiv
	ODB_FILE=$(RESULTS)/3_place.odb NETLIST_FILE=$(WORK_HOME)/equiv/netlist.v REMOVE_PORTS=scan_out \
		$(PNR_EXE) -exit -no_init -threads $(THREADS) scripts/eq_netlist.tcl
	$(call eq_reference,$(WORK_HOME)/equiv/reference.v,scan_out,$(RTL_COPY_FILES))
	$(call eq_run,equiv/reference.v,equiv/netlist.v,synth/stages,scan_en,clk ring_clk)
	touch $@

# SIGN-OFF, EARLY
early: $(WORK_HOME)/place.done
	signoff run -j $(THREADS) signoff/$(CONFIG).toml --early $(RESULTS)/3_place.def

# PICTURE
picture: $(WORK_HOME)/place.done
	CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" CHECK_DEF=$(LAYOUT_DEF) PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/picture.tcl
	convert $(PICTURE) -resize 600x600 -colors 32 $(PICTURE)
	@echo "Picture of $(notdir $(LAYOUT_DEF)) in $(PICTURE)"

# The inner corner of the L, where the coefficient pins meet the notch edges
NOTCH_PICTURE := $(WORK_HOME)/$(VIEW_NAME)_notch.png

notch-picture: $(RELEASE_DONE)
	CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" CHECK_DEF=$(RELEASE_DEF) PICTURE=$(NOTCH_PICTURE) \
		PICTURE_AREA="114.0 114.0 118.0 118.0" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/picture.tcl
	convert $(NOTCH_PICTURE) -resize 600x600 -colors 64 $(NOTCH_PICTURE)
	@echo "Picture of the notch corner in $(NOTCH_PICTURE)"

# DRC WINDOWS
# Sign-off's deck runs on a sample of the die's windows, another for each
# --seed. The windows that the runs in DRC_RUNS covered, from their clips.
# rdoq keeps release 1.2's draws and table; any other configuration draws
# into its own build folder (make drc-draws) and writes its own table, with
# the windows of the L that no draw reached.
ifeq ($(VIEW_NAME),rdoq)
DRC_RUNS ?= $(sort $(wildcard build/signoff/drc_seed*))
DRC_TABLE := runs/drc_windows.tsv
else
DRC_DRAWS := $(WORK_HOME)/drc_draws
DRC_RUNS ?= $(sort $(filter-out %.log,$(wildcard $(DRC_DRAWS)/seed*)))
DRC_TABLE := runs/$(VIEW_NAME)_drc_windows.tsv
DRC_UNDRAWN := runs/$(VIEW_NAME)_drc_undrawn.tsv
endif
DRC_SEEDS ?= 1 2 3 4 5 6

drc-windows: $(RELEASE_DONE)
	@test -n "$(DRC_RUNS)" || { echo "FAIL drc-windows: no runs in DRC_RUNS"; exit 1; }
	DRC_WINDOWS_JOBS=$(THREADS) DRC_WINDOWS_UNDRAWN=$(DRC_UNDRAWN) \
		$(PYTHON_EXE) scripts/drc_windows.py $$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(RELEASE_DEF)) \
		$(DRC_TABLE) $(DRC_RUNS)

# Further draws of the released layout, one sign-off DRC run a seed, each
# into a folder of its own.
drc-draws: $(RELEASE_DONE)
	@test -n "$(DRC_DRAWS)" || { echo "Error: $(CONFIG) keeps release 1.2's draws in build/signoff"; exit 1; }
	@mkdir -p $(DRC_DRAWS)
	@status=0; for seed in $(DRC_SEEDS); do \
		signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(THREADS) --out $(DRC_DRAWS)/seed$$seed \
			> $(DRC_DRAWS)/seed$$seed.log 2>&1 || status=1; tail -1 $(DRC_DRAWS)/seed$$seed.log; done; exit $$status

.PHONY: drc-windows drc-draws

doc-picture:
	@test -f $(PICTURE) || { echo "Error: no $(PICTURE); run make picture first"; exit 1; }
	cp $(PICTURE) doc/$(VIEW_NAME)_layout.png

# CHECKS
check_run = CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" CHECK_DEF=$(1) CHECK_CONFIG=flow/config.mk $(2) \
	$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

check-floorplan: $(WORK_HOME)/place.done
	$(call check_run,$(RESULTS)/3_place.def)

# A copy of the placed design with the clock pin moved to the south edge and
# one bank turned by 90 degrees must fail on both counts.
check-floorplan-selftest: $(WORK_HOME)/place.done
	@mkdir -p $(WORK_HOME)/selftest
	CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" CHECK_DEF=$(RESULTS)/3_place.def \
		BAD_DEF=$(WORK_HOME)/selftest/bad.def \
		$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/spoil_floorplan.tcl
	@if $(call check_run,$(WORK_HOME)/selftest/bad.def) > $(WORK_HOME)/selftest/check.log 2>&1; then \
		echo "FAIL: the check passed a spoiled floorplan"; exit 1; fi
	@grep -q "FAIL pins: clk" $(WORK_HOME)/selftest/check.log && \
		grep -q "FAIL orientation" $(WORK_HOME)/selftest/check.log || \
		{ cat $(WORK_HOME)/selftest/check.log; echo "FAIL: the check failed for another reason"; exit 1; }
	@grep FAIL $(WORK_HOME)/selftest/check.log
	@echo "PASS: the check refused the spoiled floorplan"

square-density: $(WORK_HOME)/place.done
	CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" CHECK_DEF=$(RESULTS)/3_place.def \
		$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/square_density.tcl

# Cells, registers, clock gates and area of the synthesized netlist by unit,
# into reports/unit_table.tsv.
unit-table: $(NETLIST)
	@mkdir -p $(REPORTS)
	UNIT_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" UNIT_NETLIST=$(NETLIST) UNIT_TOP=$(DESIGN) UNIT_OUT=$(REPORTS)/unit_table.tsv \
		$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/unit_table.tcl > $(REPORTS)/unit_table.log 2>&1 || \
		{ tail -5 $(REPORTS)/unit_table.log; exit 1; }
	column -t -s "$$(printf '\t')" $(REPORTS)/unit_table.tsv

.PHONY: unit-table

# Worst setup path of each class of the placed design (rate-bank read and
# request, inside a lane, broadcast, comparator, reset bounds) at SS with
# ideal clocks, into reports/place_classes.txt.
place-classes: $(WORK_HOME)/place.done
	@mkdir -p $(REPORTS)
	SIGNOFF_MODE=1 CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" CHECK_DEF=$(RESULTS)/3_place.def CHECK_LIBS="$(SYNTH_LIBS)" \
		CHECK_SDC=$(SDC_FUNC) CHECK_RC=$(PLATFORM_DIR)/setRC.tcl \
		$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/place_classes.tcl > $(REPORTS)/place_classes.log 2>&1 || \
		{ tail -5 $(REPORTS)/place_classes.log; exit 1; }
	sed -n '/^class /,$$p' $(REPORTS)/place_classes.log | tee $(REPORTS)/place_classes.txt

.PHONY: place-classes

# The supply is the typical corner's, as sign-off judges the drop there.
ir-estimate: $(WORK_HOME)/place.done
	@mkdir -p $(REPORTS)
	CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" CHECK_DEF=$(RESULTS)/3_place.def CHECK_LIBS="$(SYNTH_LIBS)" \
		SIGNOFF_MODE=1 CHECK_SDC=$(SDC_FUNC) CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_REPORTS=$(REPORTS) \
		CHECK_LIMITS=signoff/$(CONFIG).limits.toml CHECK_VOLTS=0.7 \
		$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/ir_estimate.tcl 2>&1 | tee $(REPORTS)/ir_estimate.log | \
		grep -E "^(Net|Worstcase IR drop|Percentage drop)"; test $${PIPESTATUS[0]} -eq 0

# FOUR-STATE SIMULATION
# Every bench run in the four-state simulator, from unknown start values: no
# check of the bench may see an unknown output after reset.
BENCH_FILES := $(WORK_HOME)/bench/files.f

$(BENCH_FILES): $(DESIGN_JSON) scripts/bench_files.py
	@mkdir -p $(dir $@)
	python3 scripts/bench_files.py files $(DESIGN_JSON) > $@

four-state: $(BENCH_FILES)
	@mkdir -p $(WORK_HOME)/bench
	@python3 scripts/bench_files.py runs $(DESIGN_JSON) | { status=0; while read seed args; do \
		name=$$(echo $$args | tr -c 'a-z0-9_\n' '_'); \
		if $(call sim_run,$(BENCH_FILES),rdoq_tb,$$seed,$$args +period_ns=1) > $(WORK_HOME)/bench/$$name.log 2>&1 \
			&& [ "$$(grep -v '^- ' $(WORK_HOME)/bench/$$name.log | tail -1)" = "BENCH PASS" ]; then \
			echo "PASS four-state $$args"; else echo "FAIL four-state $$args ($(WORK_HOME)/bench/$$name.log)"; status=1; fi; \
	done; exit $$status; }

# CONTINUOUS INTEGRATION
# The function checks and the layout through placement run side by side.
SIGNOFF_CONFIG := signoff/$(CONFIG).toml

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci-function-$(CONFIG)

ci-layout: place equiv early check-floorplan check-floorplan-selftest four-state gate-bench gate-bench-selftest \
	clock-gate-bench clock-gate-bench-selftest stall-bench stall-bench-selftest

# The four-lane configuration's design and bench checks and its stall bench
ci-rdoq4:
	signoff run signoff/rdoq4.toml --only lock,design,bench -j 2 --out build/signoff/ci-function-rdoq4
	$(MAKE) --no-print-directory CONFIG=rdoq4 stall-bench stall-bench-selftest

ci:
	$(MAKE) -j 3 ci-function ci-layout ci-rdoq4

# KERNEL CLOCK GATE
# The kernel's gate changes no port, so the sign-off bench, which reads only
# ports, cannot see it held open. This bench runs the same tests with a
# checker bound into every clock-gate cell: in a cycle when the engine holds
# no block, each kernel gate's enable must be low. Its self-test runs the
# latency test on a copy of the RTL whose gate is held open while the
# pipeline is empty, and must fail on that check.
GATE_BENCH       := $(WORK_HOME)/gate_bench
GATE_BENCH_FILES := $(GATE_BENCH)/files.f
GATE_MUTANT      := $(GATE_BENCH)/mutant

$(GATE_BENCH_FILES): $(BENCH_FILES) tb/rdoq_gate_tb.sv
	@mkdir -p $(dir $@)
	{ cat $(BENCH_FILES); echo $(abspath tb/rdoq_gate_tb.sv); } > $@

gate_bench_run = $(call sim_run,$(1),rdoq_gate_tb,$(2),$(3) +period_ns=1) > $(4) 2>&1 && \
	[ "$$(grep -v '^- ' $(4) | tail -1)" = "BENCH PASS" ]

gate-bench: $(GATE_BENCH_FILES)
	@python3 scripts/bench_files.py runs $(DESIGN_JSON) | { status=0; while read seed args; do \
		name=$$(echo $$args | tr -c 'a-z0-9_\n' '_'); \
		if $(call gate_bench_run,$(GATE_BENCH_FILES),$$seed,$$args,$(GATE_BENCH)/$$name.log); then \
			echo "PASS gate-bench $$args"; else echo "FAIL gate-bench $$args ($(GATE_BENCH)/$$name.log)"; status=1; fi; \
	done; exit $$status; }

gate-bench-selftest: $(GATE_BENCH_FILES)
	@mkdir -p $(GATE_MUTANT)
	sed 's/^  assign busy = valid0 | valid1 | valid2 | /  assign busy = 1'"'"'b1 | /' rtl/rdoq_kernel.sv > $(GATE_MUTANT)/rdoq_kernel.sv
	@! cmp -s rtl/rdoq_kernel.sv $(GATE_MUTANT)/rdoq_kernel.sv || { echo "FAIL: no kernel gate enable to spoil"; exit 1; }
	sed 's|^$(abspath rtl/rdoq_kernel.sv)$$|$(GATE_MUTANT)/rdoq_kernel.sv|' $(GATE_BENCH_FILES) > $(GATE_MUTANT)/files.f
	@if $(call gate_bench_run,$(GATE_MUTANT)/files.f,2,+test=latency,$(GATE_MUTANT)/latency.log); then \
		echo "FAIL: the gate bench passed a kernel gate held open"; exit 1; fi
	@grep -q "kernel clock gate enabled (1) while the engine is idle" $(GATE_MUTANT)/latency.log || \
		{ tail -20 $(GATE_MUTANT)/latency.log; echo "FAIL: the gate bench failed for another reason"; exit 1; }
	@grep -m 1 "kernel clock gate enabled" $(GATE_MUTANT)/latency.log
	@echo "PASS: the gate bench refused the kernel gate held open"

.PHONY: four-state gate-bench gate-bench-selftest ci ci-function ci-layout ci-rdoq4

# SIGN-OFF
# Every level from a clean checkout to GDS and the hand-off views,
# then the sign-off command and the project's own checks of what it does not
# measure: the shift simulation through every chain of the final netlist, the
# four-state bench runs, the kernel and engine clock-gate benches, the clock targets on
# sign-off's parasitics (insertion, skew, port registers, hold-buffer area,
# SLVT share), the floorplan rules on the released layout (utilization, the L and its pin
# edges, macros, routing layers), the abstract's pins and notch, a top-level
# route to every coefficient pin of the abstract, the Liberty models against
# flat timing, and the path classes. Every part runs, and the target fails if
# any of them fails.
CHAIN_REPORT := $(WORK_HOME)/reports/asap7/$(DESIGN)/base/scan_chains.tsv
SIGNOFF_OUT  := build/signoff/$(CONFIG)
# Extra options of the sign-off command, such as --record to write runs/signoff.csv.
SIGNOFF_ARGS ?=
# Checks that sign-off runs side by side; a configuration whose checks need
# more memory sets fewer.
SIGNOFF_JOBS ?= 4

scan-shift: $(RELEASE_DONE)
	python3 scripts/scan_shift_sim run $(RELEASE_NETLIST) $(CHAIN_REPORT) --work $(WORK_HOME)/scan_shift

# Needs a sign-off run of the final layout (its parasitics/ folder).
clock-check: $(RELEASE_DONE)
	@test -f $(SIGNOFF_OUT)/parasitics/SS.spef -a -f $(SIGNOFF_OUT)/parasitics/FF.spef || \
		{ echo "FAIL clock-check: no sign-off parasitics in $(SIGNOFF_OUT)/parasitics"; exit 1; }
	@mkdir -p $(REPORTS)
	@$(call clock_report,$(RELEASE_DEF),final,$(abspath $(SIGNOFF_OUT)/parasitics))
	python3 scripts/clock_judge.py $(REPORTS)/clock_final_slow.txt $(REPORTS)/clock_final_fast.txt

# The judge must refuse a copy of the slow report with the insertion raised
# over its limit, and another with a line that it does not know.
clock-check-selftest:
	@test -f $(REPORTS)/clock_final_slow.txt || { echo "Error: run make clock-check first"; exit 1; }
	@mkdir -p $(WORK_HOME)/selftest
	sed -E '0,/insertion +[0-9.]+ ps/s//insertion  351.0 ps/' $(REPORTS)/clock_final_slow.txt \
		> $(WORK_HOME)/selftest/clock_late.txt
	{ cat $(REPORTS)/clock_final_slow.txt; echo "unknown figure"; } > $(WORK_HOME)/selftest/clock_unread.txt
	@for spoiled in late unread; do \
		if python3 scripts/clock_judge.py $(WORK_HOME)/selftest/clock_$$spoiled.txt > $(WORK_HOME)/selftest/clock_$$spoiled.log; then \
			echo "FAIL: the clock judge passed the spoiled report clock_$$spoiled.txt"; exit 1; fi; done
	@grep -q "FAIL final slow clk insertion 351.0" $(WORK_HOME)/selftest/clock_late.log && \
		grep -q "line not understood: unknown figure" $(WORK_HOME)/selftest/clock_unread.log || \
		{ cat $(WORK_HOME)/selftest/clock_*.log; echo "FAIL: the clock judge failed for another reason"; exit 1; }
	@echo "PASS: the clock judge refused both spoiled reports"

# The released pins meet their edges exactly, the coefficient pins too.
check-floorplan-final: $(RELEASE_DONE)
	$(call check_run,$(RELEASE_DEF),CHECK_EDGE_TOLERANCE=0)

# A copy of the final DEF with a signal wire on M8 in the notch must fail on
# both counts: the rules read routed wires from the DEF text. Another, with
# one coefficient pin moved two tracks back from the notch edge, must fail the
# pin rule.
check-floorplan-final-selftest: $(RELEASE_DONE)
	@mkdir -p $(WORK_HOME)/selftest
	python3 scripts/spoil_pins.py $(RELEASE_DEF) $(WORK_HOME)/selftest/pins_short.def
	@if $(call check_run,$(WORK_HOME)/selftest/pins_short.def,CHECK_EDGE_TOLERANCE=0) > $(WORK_HOME)/selftest/pins_short.log 2>&1; then \
		echo "FAIL: the check passed a coefficient pin short of the notch edge"; exit 1; fi
	@grep -q "FAIL pins: .*coef_.* off its notch edge" $(WORK_HOME)/selftest/pins_short.log || \
		{ cat $(WORK_HOME)/selftest/pins_short.log; echo "FAIL: the check failed for another reason"; exit 1; }
	@echo "PASS: the check refused the pin short of the notch edge"
	python3 scripts/spoil_wires.py $(RELEASE_DEF) $(WORK_HOME)/selftest/wires_bad.def
	@if $(call check_run,$(WORK_HOME)/selftest/wires_bad.def) > $(WORK_HOME)/selftest/wires.log 2>&1; then \
		echo "FAIL: the check passed a wire in the notch"; exit 1; fi
	@grep -q "FAIL notch: 0 cells or rows and [1-9]" $(WORK_HOME)/selftest/wires.log && \
		grep -q "FAIL layers: [1-9][0-9]* signal shapes above" $(WORK_HOME)/selftest/wires.log || \
		{ cat $(WORK_HOME)/selftest/wires.log; echo "FAIL: the check failed for another reason"; exit 1; }
	@echo "PASS: the check refused the wire in the notch"

signoff: $(RELEASE_DONE)
	@status=0; failed=; \
	$(MAKE) --no-print-directory -j 3 handoff || { status=1; failed="$$failed handoff"; }; \
	$(MAKE) --no-print-directory scan-shift || { status=1; failed="$$failed scan-shift"; }; \
	$(MAKE) --no-print-directory four-state || { status=1; failed="$$failed four-state"; }; \
	$(MAKE) --no-print-directory gate-bench gate-bench-selftest || { status=1; failed="$$failed gate-bench"; }; \
	$(MAKE) --no-print-directory clock-gate-bench clock-gate-bench-selftest || { status=1; failed="$$failed clock-gate-bench"; }; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || { status=1; failed="$$failed signoff"; }; \
	for part in clock-check clock-check-selftest check-floorplan-final check-floorplan-final-selftest \
		handoff-abstract-check handoff-abstract-selftest pin-trial handoff-liberty-check handoff-liberty-selftest \
		path-classes path-classes-selftest; do \
		$(MAKE) --no-print-directory -j 3 $$part || { status=1; failed="$$failed $$part"; }; done; \
	if [ $$status = 0 ]; then echo "make signoff: every part passed"; \
	else echo "make signoff: failed:$$failed"; fi; exit $$status

.PHONY: scan-shift clock-check clock-check-selftest check-floorplan-final check-floorplan-final-selftest signoff

# HAND-OFF VIEWS
# make handoff writes every view of the released layout into
# $(WORK_HOME)/handoff: the database, DEF, GDS and netlist, the abstract, one
# SPEF and a late and an early Liberty model a corner, one SDC a mode and the
# macro clock table. The small text
# views are committed in views/ (make views copies them), and sign-off
# compares them with the ones just built.
include mk/abstract.mk
include mk/pin_trial.mk
include mk/handoff.mk
include mk/paths.mk
include mk/correlation.mk
include mk/power.mk
include mk/clock_gates.mk
include mk/stalls.mk

handoff: handoff-timing

VIEWS := $(ABSTRACT) $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_LIB,$(corner))) $(HANDOFF)/macro_clock.txt

# The released configuration keeps the names of release 1.2; any other takes
# its own (views/rdoq4.lef, views/rdoq4_SS_max.lib, views/rdoq4_macro_clock.txt),
# so that it never writes over them.
ifeq ($(VIEW_NAME),rdoq)
view_file = $(1)
else
view_file = $(patsubst macro_clock.txt,$(VIEW_NAME)_macro_clock.txt,$(patsubst rdoq%,$(VIEW_NAME)%,$(1)))
endif

views: handoff
	@mkdir -p views
	$(foreach view,$(VIEWS),cp $(view) views/$(call view_file,$(notdir $(view)));)

.PHONY: views
