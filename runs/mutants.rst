Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 26 and 14 of them. The first draw on the integrated RTL
passed both bars with two survivors in control logic:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 337 s
    note: survivor 93 (control): rtl/rdoq_context.sv:99: 'walk_index != 6'd0' stuck at 0,
          in the logic of gen_lane[2].u_lane.u_context.index_open
    note: survivor 96 (control): rtl/rdoq_kernel.sv:656: 'valid0 | valid1 | valid2' stuck at 1,
          in the logic of gen_lane[2].u_lane.u_transform.u_kernel.busy

Survivor 93 holds every walk index, not only index 0, while the previous
report is pending. Results stay right and the engine only slows down, which
no run checked. The workload run now fails above 72 cycles a block and the
latency run above 120 cycles, the specification's limits, and the CI run on
``192e588`` no longer lists it.

Survivor 96
-----------

Survivor 96 keeps the kernel's clock gate open when the pipeline is empty.
We read the kernel and its users, the row pass and the coefficient records:
they take the kernel's data only with ``out_valid``, which the gate does not
change, so the mutant changes power only and no port shows it in any cycle.
The specification now states the gate's rule (Darjeeling-RDOQ
specification, Kernel clock gate): the enable is ``in_valid``, any
stage's valid bit, ``out_valid`` or the lane's reset, ``scan_en`` is the test
enable, and while the gate is closed no kernel register changes.

We first put the check into the bench, as a checker bound into the kit's
clock-gate cell. The RTL, sign-off's mutant netlist and the layout's
netlists all keep that cell under its RTL name
(``gen_lane[N].u_lane.u_transform.u_kernel.u_gate.u_icg``), so one checker
would serve every form. Sign-off's design check refuses any bench that
reaches inside the design:

.. code-block:: text

    FAIL  design       13 of 14 items passed, 13 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/rdoq_tb.sv:1471 bind ICGx1_ASAP7_75t_R

No bench that sign-off accepts can therefore catch survivor 96, and it stays
a listed survivor. The checker now sits in a testbench of its own,
``rdoq_gate_tb`` (``tb/rdoq_gate_tb.sv``), which runs ``rdoq_tb`` as an
instance with the same tests and is not one of sign-off's benches. At the
bench's strobe, in every cycle in which the engine holds no block (no
record or beat outstanding, no beat offered for 8 cycles) and ``rst_n`` has
been high for more than 16 cycles, it fails the run when a kernel gate's
enable is high and ``scan_en`` is low. It also fails when it finds other
than ``LANES`` kernel gates, or when a run has no idle cycle.

It was run on three inputs, each with the 12 runs of the bench (Verilator
as sign-off builds it, and the four-state simulator from the project's
simulation macro):

.. list-table::
   :header-rows: 1

   * - Input
     - Verilator
     - Four-state simulator
   * - frozen RTL
     - 12 of 12 pass
     - 12 of 12 pass
   * - RTL copy, ``valid0 | valid1 | valid2`` replaced by 1 in the kernel
     - 12 of 12 fail
     - 12 of 12 fail
   * - sign-off's mutant netlist, ``+signoff_mutant=96``
     - latency and types runs tried, both fail, and both pass with no
       mutant on
     - not run

Every failing run stops at the error limit. The first error comes at cycle
87, while the tables are loaded and no block has been sent, and at cycle 536
in the run that starts without a reset:

.. code-block:: text

    kernel clock gates: 3 found
    ERROR: kernel clock gate enabled (1) while the engine is idle, in rdoq_gate_tb.u_tb.dut.gen_lane[2].u_lane.u_transform.u_kernel.u_gate.u_icg.u_gate_check (cycle 87,                87350)
    BENCH FAIL: too many errors

With the match text of the kernel gates spoiled, the latency run fails with
``0 kernel clock gates found, 3 expected``.

The bench that sign-off runs is unchanged. The mutant run after this work,
``signoff run signoff/rdoq.toml --only lock,design,bench,coverage,mutants -j 4
--out build/signoff/gate_mutants``, took 9 min 22 s:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 560 s
            note: survivor 96 (control): rtl/rdoq_kernel.sv:661: 'valid0 | valid1 | valid2' stuck at 1, in the logic of gen_lane[2].u_lane.u_transform.u_kernel.busy

.. list-table::
   :header-rows: 1

   * - Item
     - ``gate_mutants`` run
   * - all modules
     - 30 of 30 caught, 1 more proved equivalent
   * - control logic
     - 19 of 20 caught, survivor 96
   * - coverage, lines
     - 1,723 of 1,730 (99.6%)
   * - coverage, branches
     - 731 of 735 (99.5%)

A run of the same checks before this work (``--only design,mutants``) gave
the same mutant counts and the same survivor.

``make gate-bench`` runs ``rdoq_gate_tb`` with the bench's 12 runs in the
four-state simulator (12 of 12 pass, 15 s), and ``make gate-bench-selftest``
holds the kernel gate open on a copy of the RTL (``valid0 | valid1 | valid2``
replaced by 1) and must see the latency run fail on the check. CI and
``make signoff`` run both.

Not run: ``rdoq_gate_tb`` on a synthesized or routed netlist. Sign-off's
gate-level runs were not repeated for this change, because its bench did not
change.

Release 1.2, clock-gated RTL
----------------------------

The RTL of ``d761d2e`` adds 53 clock gates. In the release 1.2 record and
release runs (``make signoff``, ``runs/release_1.2.rst``) sign-off's mutant
draw caught 30 of 30 over all modules and 19 of 20 in control logic (one
other proved equivalent), and the survivor is 96 as before
(``rtl/rdoq_kernel.sv:661``, ``valid0 | valid1 | valid2`` stuck at 1). Lines
were 1,724 of 1,731 (99.6%) and branches 712 of 716 (99.4%); the branches
not taken are ``rdoq_quant.sv:41``, ``rdoq_reset_sync.sv:19``,
``rdoq_ring.sv:45`` and ``rdoq_row_pass.sv:237``. The draw holds no mutant
of the new gates' enables. ``make clock-gate-bench`` checks those gates in
idle cycles, and its self-test holds the transpose and coefficient buffers'
write gates open on a copy of the RTL and must see the bench fail; it was
not run on a netlist.

ADST4 sums at half steps
------------------------

A one-line fault outside sign-off's draw passed every run of the bench at
``07bc4b5``: in ``rtl/rdoq_kernel.sv``, line 548, the ``+ W'(z_use)`` that
completes the negation of ``s3 u2`` in ADST4's third output (unit 1 of stage
K, ``y2 = rs(p2 - p3, 13)``) turned into ``- W'(z_use)``. The sum then falls
2 short, which changes the rounded output only when ``p2 - p3`` is 4096 or
4097 modulo 8192: at the half step or one above it. Random residuals reach
that about twice in 8192 sums, and the row pass, whose inputs are 4 times
the residual, only at the half step itself.

The ``half_steps`` test (in the seed 3 run, ``+test=types,scan_order,half_steps
+seed=3``, both configurations) sends 64 4x4 blocks. Each brings one of
ADST4's four sums, of ADST or FLIPADST, in the row pass or the column pass,
to 4096 modulo 8192 (and in the column pass also to 4095 and 4097), two
blocks for each case. A random block of residuals within 48 has one residual
stepped outward from 0 through the residual range until some row or column
of the pass holds the sum; a new block and position are drawn when none
does, and the test fails when 100 draws find none. Every lane takes the
block's type, so lane 0 wins and the record's cost, the levels and the
coefficients all follow the rounded output. The draws are made one to a
statement, and the test prints a hash of the blocks it sent; the hashes of
the four-state simulator's and sign-off's runs are the same
(``2e997c6b27cfa47e`` for rdoq, ``9f9e0f891d71dc94`` for rdoq4).

.. list-table::
   :header-rows: 1

   * - Input
     - rdoq
     - rdoq4
   * - fault, bench of ``07bc4b5`` (four-state simulator, 12 runs)
     - 12 of 12 pass
     - 12 of 12 pass
   * - fault, bench with ``half_steps``, seed 3 run (four-state simulator
       and sign-off's bench)
     - fails, 16 errors on 12 blocks
     - fails, 24 errors on 12 blocks
   * - RTL of ``07bc4b5``, bench with ``half_steps`` (sign-off's lock,
       design, bench, coverage and mutants checks)
     - passes
     - passes

The 12 blocks that fail are the ones whose third output is at 4096 (row and
column passes) or 4097 (column pass), 4 from the row pass and 8 from the
column pass, and no other. The first error in rdoq's sign-off bench:

.. code-block:: text

    ERROR: record mismatch on block 212 beat 0: got 00000000000000000000301e000d90a4 want 00000000000000000000301e000d8f97 (cycle 58258,             58258350)

A first version of the test, which stepped the residual through -256..255
only, found no block for the second output in the row pass, where the sum
``s3 (u0 + u1 - u3)`` needs ``x0 + x1 - x3`` at 1024 modulo 2048, and
failed with ``no block found with ADST4 sum 1 at 4096 modulo 8192 in the row
pass (ADST)``.

With the test in (``3636f67``), ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 6`` passed for both configurations, with
the same survivors as the release 1.5 runs (5, 96 and 102 in rdoq; 7, 16
and 106 in rdoq4) and coverage of 99.0% of lines and 98.3% of branches in
both. Sign-off's draw does not hold this fault, so its mutant counts do not
change. In those runs the seed 3 run took 2.4 s (rdoq) and 3.1 s (rdoq4) in
sign-off's bench, and the 12 runs 32.4 s and 41.6 s in all; rdoq4's is over
sign-off's advice of 40 s, as it was before (40.7 to 48 s).
