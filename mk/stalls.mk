# RATE BANK STALLS
# The sign-off bench reads only ports, so it cannot tell why a lane waited for
# its rate word. This bench runs every bench run with a checker bound into
# both crossbar copies. Each cycle in which a lane's request waits is counted
# by lane, wanted bank and cause (ring access, step read, another lane of the
# copy, or unexplained), and the last two fail the run. The counts follow the
# bench's verdict in each log, and after the runs come the workload run's
# counts and their sums over all runs. The self-test takes the partner bank
# away from a lane in a copy of the crossbar, so that a lane loses to the
# other lane of its copy, and the workload run must fail on that.
STALL_BENCH       := $(WORK_HOME)/stall_bench
STALL_BENCH_FILES := $(STALL_BENCH)/files.f
STALL_MUTANT      := $(STALL_BENCH)/mutant
STALL_WORKLOAD    := $(STALL_BENCH)/_test_workload__seed_1.log

.PHONY: stall-bench stall-bench-selftest

$(STALL_BENCH_FILES): $(DESIGN_JSON) scripts/bench_files.py tb/rdoq_stall_tb.sv
	@mkdir -p $(dir $@)
	{ python3 scripts/bench_files.py files $(DESIGN_JSON); echo $(abspath tb/rdoq_stall_tb.sv); } > $@.new
	mv $@.new $@

stall_bench_run = $(call sim_run,$(1),rdoq_stall_tb,$(2),$(3) +period_ns=1) > $(4) 2>&1 && \
	grep -q '^stalls: total' $(4) && \
	[ "$$(grep -v -e '^- ' -e '^stalls: ' $(4) | tail -1)" = "BENCH PASS" ]

# Sums of the per-lane lines over the logs given
stall_sums = awk '/^stalls: lane / {key = $$2 " " $$3 " " $$4 " " $$5 " " $$6 " " $$7; \
	if (!(key in total)) order[++keys] = key; total[key] += $$8; \
	for (k = 10; k <= 16; k += 2) cause[key, k] += $$k} \
	END {for (n = 1; n <= keys; n++) printf "  stalls: %s %d (ring %d, step %d, lane %d, other %d)\n", order[n], \
	total[order[n]], cause[order[n], 10], cause[order[n], 12], cause[order[n], 14], cause[order[n], 16]}' $(1)

stall-bench: $(STALL_BENCH_FILES)
	@python3 scripts/bench_files.py runs $(DESIGN_JSON) | { status=0; while read seed args; do \
		name=$$(echo $$args | tr -c 'a-z0-9_\n' '_'); log=$(STALL_BENCH)/$$name.log; start=$$(date +%s); \
		if $(call stall_bench_run,$(STALL_BENCH_FILES),$$seed,$$args,$$log); then \
			echo "PASS stall-bench $$args ($$(( $$(date +%s) - start )) s, $$log)"; \
		else echo "FAIL stall-bench $$args ($$(( $$(date +%s) - start )) s, $$log)"; \
			grep -m 3 '^ERROR' $$log | sed 's/^/  /'; status=1; fi; \
		grep '^stalls: total' $$log | sed 's/^/  /'; \
	done; \
	echo "Stalls of +test=workload +seed=1:"; \
	grep '^stalls: lane' $(STALL_WORKLOAD) | sed 's/^/  /' || { echo "  no stall counts in $(STALL_WORKLOAD)"; status=1; }; \
	echo "Stalls over the runs:"; \
	$(call stall_sums,$$(python3 scripts/bench_files.py runs $(DESIGN_JSON) | \
		while read seed args; do echo $(STALL_BENCH)/$$(echo $$args | tr -c 'a-z0-9_\n' '_').log; done)) || status=1; \
	exit $$status; }

# Without the partner bank a lane stalls whenever the other lane of its copy
# took its bank first. A stall behind the ring or the step read may then find
# the partner free and count as unexplained, which is allowed here, but any
# error other than a stall fails the self-test.
stall-bench-selftest: $(STALL_BENCH_FILES)
	@mkdir -p $(STALL_MUTANT)
	sed 's/^\( *end else if (\)!taken\[want ^ 2'"'"'d2\]\() begin\)$$/\11'"'"'b0\2/' rtl/rdoq_rate_xbar.sv \
		> $(STALL_MUTANT)/rdoq_rate_xbar.sv
	@! cmp -s rtl/rdoq_rate_xbar.sv $(STALL_MUTANT)/rdoq_rate_xbar.sv || \
		{ echo "FAIL: no partner bank grant to spoil"; exit 1; }
	sed 's|^$(abspath rtl/rdoq_rate_xbar.sv)$$|$(STALL_MUTANT)/rdoq_rate_xbar.sv|' $(STALL_BENCH_FILES) \
		> $(STALL_MUTANT)/files.f
	@! cmp -s $(STALL_BENCH_FILES) $(STALL_MUTANT)/files.f || \
		{ echo "FAIL: the rate crossbar is not among the bench files"; exit 1; }
	@if $(call stall_bench_run,$(STALL_MUTANT)/files.f,1,+test=workload +seed=1,$(STALL_MUTANT)/workload.log); then \
		echo "FAIL: the stall bench passed a crossbar without partner banks"; exit 1; fi
	@grep -q "^ERROR: lane [0-9]* rate request stalled by another lane of its copy: copy [ab] bank [0-3] held by lane [0-9]" \
		$(STALL_MUTANT)/workload.log || \
		{ tail -20 $(STALL_MUTANT)/workload.log; echo "FAIL: the stall bench failed for another reason"; exit 1; }
	@if grep '^ERROR' $(STALL_MUTANT)/workload.log | \
		grep -v -e 'rate request stalled' -e 'bench failed: too many errors$$' -e 'rate bank stall check failed$$'; then \
		echo "FAIL: the stall bench also failed on something other than a stall"; exit 1; fi
	@grep -m 1 "stalled by another lane of its copy" $(STALL_MUTANT)/workload.log
	@grep '^stalls: total' $(STALL_MUTANT)/workload.log
	@echo "PASS: the stall bench refused a lane stalled by the other lane of its copy"
