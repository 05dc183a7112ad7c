# PIN-ACCESS TRIAL
# A small top places the abstract as a macro 8.64 um in from its die's
# corner, puts a buffer in the notch for each coefficient pin in place of
# reconstruction, and routes those 83 nets and 16 nets from ports on its own
# die edges to pins at both ends of every other interface
# (scripts/pin_trial.tcl). The trial passes with no global-route overflow,
# no marker of the detailed router and no open, and fails on a missing log
# or report. pin-trial-1.0 runs it on release 1.0's abstract, which
# obstructs the notch on every layer, and is expected to fail.
PIN_TRIAL     := $(WORK_HOME)/pin_trial
RELEASE_1_0   := 875840e
# The margin is a multiple of every track pitch, the site and the row.
TRIAL_SETTINGS = TRIAL_TECH_LEF=$(TECH_LEF) TRIAL_CELL_LEF=$(filter %_R_1x_220121a.lef,$(CELL_LEFS)) \
	TRIAL_BLOCK=$(DESIGN) TRIAL_BUFFER=BUFx2_ASAP7_75t_R TRIAL_SITE=asap7sc7p5t TRIAL_MARGIN=8.64 \
	TRIAL_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl TRIAL_LAYERS=M2-M7

.PHONY: pin-trial pin-trial-1.0

# Arguments: the abstract and the trial's folder.
define pin_trial
	rm -rf $(2)
	@mkdir -p $(2)
	@start=$$(date +%s); status=0; \
	$(TRIAL_SETTINGS) TRIAL_ABSTRACT=$(abspath $(1)) TRIAL_OUT=$(2) $(trial_run) > $(2)/route.log 2>&1 || status=$$?; \
	echo "pin trial: $(1), router exit $$status after $$(( $$(date +%s) - start )) s ($(2)/route.log)"; \
	faults=0; \
	if [ $$status != 0 ]; then faults=1; echo "FAIL pin trial: the router stopped"; \
		$(call pnr_errors,$(2)/route.log) | sed 's/^/  /'; fi; \
	nets=$$(sed -n 's/^pin trial: \([0-9]*\) nets to route.*/\1/p' $(2)/route.log); \
	routed=$$($(call grt_routed_nets,$(2)/route.log)); \
	if [ -z "$$nets" ] || [ "$$routed" != "$$nets" ]; then faults=1; \
		echo "FAIL pin trial: the global router routed $${routed:-no} of $${nets:-no} nets"; fi; \
	overflow=$$($(call grt_overflow,$(2)/route.log)); \
	if [ "$$overflow" != 0 ]; then faults=1; \
		echo "FAIL pin trial: global-route overflow $${overflow:-unknown, no congestion report in the log}"; fi; \
	if [ -f $(2)/drc.rpt ]; then markers=$$($(call drt_markers,$(2)/drc.rpt)); \
		if [ "$$markers" != 0 ]; then faults=1; echo "FAIL pin trial: $$markers markers of the detailed router (drc.rpt)"; fi; \
	else faults=1; echo "FAIL pin trial: no marker report drc.rpt from the detailed router"; fi; \
	if [ -f $(2)/wiring.rpt ]; then opens=$$($(call wiring_faults,$(2)/wiring.rpt)); \
		if [ "$$opens" != 0 ]; then faults=1; echo "FAIL pin trial: $${opens:-unread} opens or wiring faults (wiring.rpt)"; fi; \
	else faults=1; echo "FAIL pin trial: no wiring report wiring.rpt"; fi; \
	if [ $$faults = 0 ]; then echo "PASS pin trial: $$nets nets routed without overflow, markers or opens"; fi; \
	exit $$faults
endef

pin-trial: $(ABSTRACT) scripts/pin_trial.tcl
	$(call pin_trial,$(ABSTRACT),$(PIN_TRIAL)/abstract)

pin-trial-1.0: scripts/pin_trial.tcl
	@mkdir -p $(PIN_TRIAL)
	git show $(RELEASE_1_0):views/$(DESIGN).lef > $(PIN_TRIAL)/$(DESIGN)_1.0.lef
	$(call pin_trial,$(PIN_TRIAL)/$(DESIGN)_1.0.lef,$(PIN_TRIAL)/release_1.0)
