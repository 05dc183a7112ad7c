# POWER
#   power-report           the workload's power of the released layout from a sign-off run: by class,
#                          unit and clock gate at TT, and the same activity at SS and TT in sessions of
#                          our own, all into $(BUILD_DIR)/reports/power
#   power-report-selftest  the breakdown must refuse a power table that no longer adds up and an
#                          activity line it cannot read, and a corner session an activity file
#                          with a tenth of its names matching nothing
#   pipe-window            the workload run in the simulator with a monitor of the top's ports, and from
#                          its decision record times the sustained-rate window into $(PIPE_CONFIG)
#   pipe-power             pipe-window, then sign-off's power and drop checks over that window into
#                          $(PIPE_SIGNOFF), power-report on that run into $(PIPE_REPORTS)/power and a
#                          summary beside the whole workload's run, $(PIPE_REPORTS)/summary.txt
#   pipe-window-selftest   the window must refuse the monitored log with its last record a cycle late,
#                          and with the bench's verdict cut off
# Nothing is rebuilt, so the layout and its sign-off run (POWER_SIGNOFF_DIR) must exist.
# POWER_SIGNOFF_DIR and POWER_REPORTS point power-report at another run and folder.
POWER_SIGNOFF_DIR ?= $(SIGNOFF_OUT)
POWER_NETLIST     ?= $(RELEASE_NETLIST)
POWER_DEF         ?= $(RELEASE_DEF)
POWER_LIMITS      ?= signoff/$(CONFIG).limits.toml
POWER_CORNERS     ?= SS TT
POWER_REPORTS     ?= $(WORK_HOME)/reports/power
POWER_SELFTEST    := $(WORK_HOME)/selftest/power
POWER_INPUTS       = $(POWER_NETLIST) $(POWER_DEF) $(POWER_LIMITS) $(POWER_SIGNOFF_DIR)/report.json \
	$(POWER_SIGNOFF_DIR)/power/instances.tsv $(POWER_SIGNOFF_DIR)/activity/activity.tcl \
	$(foreach corner,$(POWER_CORNERS),$(call power_spef,$(corner)))

# A sign-off run of --only power writes TT's parasitics alone. Sign-off
# extracts one set for all corners (the kit has one rule file), so
# POWER_SPEF_CORNER=TT lets that set serve SS as well.
POWER_SPEF_CORNER ?=
power_spef = $(abspath $(POWER_SIGNOFF_DIR))/parasitics/$(or $(POWER_SPEF_CORNER),$(1)).spef

# Arguments: corner, activity file, output folder. One thread a session.
power_session = POWER_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" POWER_DEF=$(abspath $(POWER_DEF)) \
	POWER_LIBS="$(subst _SS_,_$(1)_,$(SYNTH_LIBS))" POWER_SPEF=$(call power_spef,$(1)) \
	POWER_SDC=$(abspath $(SDC_FUNC)) POWER_ACTIVITY=$(2) POWER_CORNER=$(1) POWER_OUT=$(3)/power_$(1).txt \
	SIGNOFF_MODE=1 $(OPENROAD) -exit -no_init -threads 1 scripts/power_corner.tcl > $(3)/power_$(1).log 2>&1

# Arguments: sign-off folder, then options.
power_breakdown = python3 scripts/power_breakdown.py $(1) $(POWER_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	--limits $(POWER_LIMITS) $(2)

power-report:
	@missing=; for file in $(POWER_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
		if [ -n "$$missing" ]; then echo "FAIL power-report: missing$$missing"; exit 1; fi
	rm -rf $(POWER_REPORTS) && mkdir -p $(POWER_REPORTS)
	@pids=; for corner in $(POWER_CORNERS); do { $(call power_session,$${corner},$(abspath $(POWER_SIGNOFF_DIR))/activity/activity.tcl,$(POWER_REPORTS)); } & pids="$$pids $$!"; done; \
		status=0; for pid in $$pids; do wait $$pid || status=1; done; \
		for corner in $(POWER_CORNERS); do grep -h "^FAIL\|^Error" $(POWER_REPORTS)/power_$$corner.log; \
		test -s $(POWER_REPORTS)/power_$$corner.txt || status=1; done; \
		if [ $$status != 0 ]; then echo "FAIL power-report: a corner session failed ($(POWER_REPORTS))"; exit 1; fi
	$(call power_breakdown,$(POWER_SIGNOFF_DIR),$(foreach corner,$(POWER_CORNERS),\
		--corner $(POWER_REPORTS)/power_$(corner).txt)) > $(POWER_REPORTS)/power_breakdown.rst.new
	mv $(POWER_REPORTS)/power_breakdown.rst.new $(POWER_REPORTS)/power_breakdown.rst
	@echo "Power by class, unit and clock gate in $(POWER_REPORTS)/power_breakdown.rst"

# One flop's internal power raised by 1 mW must fail the breakdown's sums, and
# an activity line cut short must fail its reading. A TT session must stop on
# an activity file with every tenth name spoiled.
power-report-selftest:
	rm -rf $(POWER_SELFTEST)
	@mkdir -p $(POWER_SELFTEST)/sums/power $(POWER_SELFTEST)/line/power
	for case in sums line; do mkdir -p $(POWER_SELFTEST)/$$case/activity; \
		cp $(POWER_SIGNOFF_DIR)/report.json $(POWER_SELFTEST)/$$case/; done
	awk -F'\t' -v OFS='\t' -v CONVFMT=%.12g '!done && $$2 ~ /^SDFH/ {$$3 += 0.001; $$6 += 0.001; done = 1} 1' \
		$(POWER_SIGNOFF_DIR)/power/instances.tsv > $(POWER_SELFTEST)/sums/power/instances.tsv
	cp $(POWER_SIGNOFF_DIR)/activity/activity.tcl $(POWER_SELFTEST)/sums/activity/
	cp $(POWER_SIGNOFF_DIR)/power/instances.tsv $(POWER_SELFTEST)/line/power/
	sed '1000s/ [0-9.e+-]*}$$/}/' $(POWER_SIGNOFF_DIR)/activity/activity.tcl > $(POWER_SELFTEST)/line/activity/activity.tcl
	@for case in sums line; do \
		if $(call power_breakdown,$(POWER_SELFTEST)/$$case) > $(POWER_SELFTEST)/$$case.log 2>&1; then \
			echo "FAIL: the breakdown passed the spoiled input $$case"; exit 1; fi; done
	@grep -q "^FAIL power_breakdown: internal_power_mw: sign-off [0-9.]* mW, sum [0-9.]* mW" $(POWER_SELFTEST)/sums.log && \
		grep -q "activity.tcl:1000: line not understood" $(POWER_SELFTEST)/line.log || \
		{ tail -n 3 $(POWER_SELFTEST)/*.log; echo "FAIL: the breakdown failed for another reason"; exit 1; }
	@grep -h "^FAIL\|^power_breakdown" $(POWER_SELFTEST)/sums.log $(POWER_SELFTEST)/line.log
	@echo "PASS: the breakdown refused both spoiled inputs"
	sed '0~10s/^set "::so::activity(/set "::so::activity(spoiled./' $(POWER_SIGNOFF_DIR)/activity/activity.tcl \
		> $(POWER_SELFTEST)/unmatched.tcl
	@if $(call power_session,TT,$(POWER_SELFTEST)/unmatched.tcl,$(POWER_SELFTEST)); then \
		echo "FAIL: the power session passed an activity file with a tenth of its names spoiled"; exit 1; fi
	@grep -q "^FAIL power TT: 10.00% of the activity entries match no pin or port" $(POWER_SELFTEST)/power_TT.log || \
		{ tail -n 5 $(POWER_SELFTEST)/power_TT.log; echo "FAIL: the power session failed for another reason"; exit 1; }
	@grep "^activity:\|^FAIL" $(POWER_SELFTEST)/power_TT.log
	@echo "PASS: the power session refused the unmatched activity"

.PHONY: power-report power-report-selftest

# PIPE POWER
# Sign-off's workload idles the core most of the time, and a pipe budgets for
# back-to-back blocks. The study configuration includes the configuration's
# own and adds only a [power] window, so its signed-off power stays as it is.
PIPE_CONFIG   := signoff/$(CONFIG)_pipe.toml
PIPE_SIGNOFF  := build/signoff/pipe_$(CONFIG)
PIPE_REPORTS  := $(WORK_HOME)/reports/power_pipe
PIPE_WINDOW   := $(PIPE_REPORTS)/window
PIPE_SELFTEST := $(PIPE_REPORTS)/selftest
PIPE_JOBS     ?= 2

pipe-window:
	@mkdir -p $(PIPE_WINDOW)
	{ python3 scripts/bench_files.py files $(DESIGN_JSON); echo $(abspath tb/rdoq_pipe_window_tb.sv); } > $(PIPE_WINDOW)/files.f
	@set -- $$(python3 scripts/bench_files.py runs $(DESIGN_JSON) | grep -m 1 -- '+test=workload '); \
		test -n "$$1" || { echo "FAIL pipe-window: $(DESIGN_JSON) has no workload run"; exit 1; }; \
		seed=$$1; shift; \
		$(call sim_run,$(PIPE_WINDOW)/files.f,rdoq_pipe_window_tb,$$seed,$$* +period_ns=1) > $(PIPE_WINDOW)/workload.log 2>&1 || \
		{ tail -n 5 $(PIPE_WINDOW)/workload.log; echo "FAIL pipe-window: the workload run failed ($(PIPE_WINDOW)/workload.log)"; exit 1; }
	python3 scripts/pipe_window.py window $(PIPE_WINDOW)/workload.log --design $(DESIGN_JSON) \
		--configuration signoff/$(CONFIG).toml > $(PIPE_CONFIG).new
	mv $(PIPE_CONFIG).new $(PIPE_CONFIG)
	signoff validate $(PIPE_CONFIG)
	@grep -A 3 '^\[power\]' $(PIPE_CONFIG)

pipe-power: pipe-window
	signoff run $(PIPE_CONFIG) --only power,ir -j $(PIPE_JOBS) --out $(PIPE_SIGNOFF) > $(PIPE_REPORTS)/signoff.log 2>&1 || \
		{ tail -n 20 $(PIPE_REPORTS)/signoff.log; echo "FAIL pipe-power: the sign-off run failed"; exit 1; }
	$(MAKE) --no-print-directory power-report POWER_SIGNOFF_DIR=$(PIPE_SIGNOFF) POWER_REPORTS=$(PIPE_REPORTS)/power \
		POWER_SPEF_CORNER=TT
	python3 scripts/pipe_window.py summary --configuration $(PIPE_CONFIG) --signoff $(PIPE_SIGNOFF) \
		--whole $(SIGNOFF_OUT) --whole-reports $(POWER_REPORTS) --reports $(PIPE_REPORTS)/power \
		--limits $(POWER_LIMITS) > $(PIPE_REPORTS)/summary.txt
	@cat $(PIPE_REPORTS)/summary.txt

# Run after pipe-window, whose log it spoils.
pipe-window-selftest:
	@test -f $(PIPE_WINDOW)/workload.log || { echo "FAIL pipe-window-selftest: no $(PIPE_WINDOW)/workload.log"; exit 1; }
	@mkdir -p $(PIPE_SELFTEST)
	awk '/^window: record/ {last = NR} {line[NR] = $$0} END {for (n = 1; n <= NR; n++) { \
		if (n == last) {split(line[n], word, " "); sub(word[5], sprintf("%.3f", word[5] + 1), line[n])} print line[n]}}' \
		$(PIPE_WINDOW)/workload.log > $(PIPE_SELFTEST)/late.log
	grep -v '^BENCH PASS$$' $(PIPE_WINDOW)/workload.log > $(PIPE_SELFTEST)/verdict.log
	@for case in late verdict; do \
		if python3 scripts/pipe_window.py window $(PIPE_SELFTEST)/$$case.log --design $(DESIGN_JSON) \
			--configuration signoff/$(CONFIG).toml > $(PIPE_SELFTEST)/$$case.out 2>&1; then \
			echo "FAIL: the window passed the spoiled log $$case"; exit 1; fi; done
	@grep -q "^FAIL pipe_window: [0-9]* cycles for [0-9]* blocks is not the bench's" $(PIPE_SELFTEST)/late.out && \
		grep -q "^FAIL pipe_window: .* the bench did not end with BENCH PASS" $(PIPE_SELFTEST)/verdict.out || \
		{ cat $(PIPE_SELFTEST)/late.out $(PIPE_SELFTEST)/verdict.out; echo "FAIL: the window failed for another reason"; exit 1; }
	@cat $(PIPE_SELFTEST)/late.out $(PIPE_SELFTEST)/verdict.out
	@echo "PASS: the window refused both spoiled logs"

.PHONY: pipe-window pipe-power pipe-window-selftest
