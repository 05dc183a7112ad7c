# ENGINE CLOCK GATES
# The gates of the specification's table, other than the kernel's, change no
# port either. This bench runs every bench run with a checker in every
# clock-gate cell: each table row must have its count of instances, and in a
# cycle when the engine holds no block only the scan tables, the rate banks
# and the configuration result may be enabled, and only within 16 ring_clk
# cycles of a ring operation that the node took and that uses them. A
# summary line follows the bench's verdict in each log. The self-test holds
# the write gate of the buffer wrapper open in a copy of the RTL, and the
# latency run must fail on it in the transpose buffer.
CLOCK_GATE_BENCH       := $(WORK_HOME)/clock_gate_bench
CLOCK_GATE_BENCH_FILES := $(CLOCK_GATE_BENCH)/files.f
CLOCK_GATE_MUTANT      := $(CLOCK_GATE_BENCH)/mutant

.PHONY: clock-gate-bench clock-gate-bench-selftest

$(CLOCK_GATE_BENCH_FILES): $(BENCH_FILES) tb/rdoq_clock_gate_tb.sv
	@mkdir -p $(dir $@)
	{ cat $(BENCH_FILES); echo $(abspath tb/rdoq_clock_gate_tb.sv); } > $@

clock_gate_bench_run = $(call sim_run,$(1),rdoq_clock_gate_tb,$(2),$(3) +period_ns=1) > $(4) 2>&1 && \
	grep -q '^clock gates: found per row' $(4) && \
	[ "$$(grep -v -e '^- ' -e '^clock gates: found per row' $(4) | tail -1)" = "BENCH PASS" ]

clock-gate-bench: $(CLOCK_GATE_BENCH_FILES)
	@python3 scripts/bench_files.py runs $(DESIGN_JSON) | { status=0; while read seed args; do \
		name=$$(echo $$args | tr -c 'a-z0-9_\n' '_'); log=$(CLOCK_GATE_BENCH)/$$name.log; start=$$(date +%s); \
		if $(call clock_gate_bench_run,$(CLOCK_GATE_BENCH_FILES),$$seed,$$args,$$log); then \
			echo "PASS clock-gate-bench $$args ($$(( $$(date +%s) - start )) s)"; \
		else echo "FAIL clock-gate-bench $$args ($$log)"; grep -m 3 '^ERROR' $$log | sed 's/^/  /'; status=1; fi; \
		grep '^clock gates: found per row' $$log | sed 's/^/  /'; \
	done; exit $$status; }

# The wrapper serves the transpose and the coefficient buffers, so both write
# gates are held open in every lane. The macro's own write enable still
# guards its contents, so only the gate check can fail.
clock-gate-bench-selftest: $(CLOCK_GATE_BENCH_FILES)
	@mkdir -p $(CLOCK_GATE_MUTANT)
	sed '/u_write_gate (/,/);/ s/^\(    \.en *\)(wen)/\1(1'"'"'b1)/' rtl/rdoq_sram_buffer.sv > $(CLOCK_GATE_MUTANT)/rdoq_sram_buffer.sv
	@! cmp -s rtl/rdoq_sram_buffer.sv $(CLOCK_GATE_MUTANT)/rdoq_sram_buffer.sv || \
		{ echo "FAIL: no write gate enable to spoil"; exit 1; }
	sed 's|^$(abspath rtl/rdoq_sram_buffer.sv)$$|$(CLOCK_GATE_MUTANT)/rdoq_sram_buffer.sv|' $(CLOCK_GATE_BENCH_FILES) \
		> $(CLOCK_GATE_MUTANT)/files.f
	@! cmp -s $(CLOCK_GATE_BENCH_FILES) $(CLOCK_GATE_MUTANT)/files.f || \
		{ echo "FAIL: the buffer wrapper is not among the bench files"; exit 1; }
	@if $(call clock_gate_bench_run,$(CLOCK_GATE_MUTANT)/files.f,2,+test=latency +seed=2,$(CLOCK_GATE_MUTANT)/latency.log); then \
		echo "FAIL: the clock gate bench passed a write gate held open"; exit 1; fi
	@grep -q "clock gate [a-z_.]*gen_lane\[[0-9]*\]\.u_lane\.u_transpose\.u_write_gate enabled while the engine is idle" \
		$(CLOCK_GATE_MUTANT)/latency.log || \
		{ tail -20 $(CLOCK_GATE_MUTANT)/latency.log; echo "FAIL: the clock gate bench failed for another reason"; exit 1; }
	@if grep '^ERROR: clock gate' $(CLOCK_GATE_MUTANT)/latency.log | grep -v -E 'u_(transpose|coefbuf)\.u_write_gate enabled'; then \
		echo "FAIL: the clock gate bench also refused another gate"; exit 1; fi
	@grep -m 1 "u_transpose.u_write_gate enabled" $(CLOCK_GATE_MUTANT)/latency.log
	@grep '^clock gates: found per row' $(CLOCK_GATE_MUTANT)/latency.log
	@echo "PASS: the clock gate bench refused the write gate held open"
