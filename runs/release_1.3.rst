Release 1.3
===========

Release 1.3 holds both configurations at commit ``3d37843``: ``rdoq``,
unchanged from release 1.2 (the same synthesized netlist, final DEF sha256
``1906869b...``, committed views untouched), and the four-lane ``rdoq4`` of
``runs/rdoq4_closure.rst``. Both release runs passed (below): SIGNOFF PASS
with ``--release`` from a clean checkout of ``3d37843`` and every own part
of ``make signoff``.

Each release run starts from a clean checkout of ``3d37843`` with the
locked limits beside it and an empty build folder, and runs ``make signoff
CONFIG=NAME THREADS=8 SIGNOFF_ARGS=--release``, which rebuilds every stage
to the GDS and the hand-off views, runs the whole sign-off with
``--release`` and then every own part of ``make signoff``. Both
configurations' hashes so far were reproduced at ``THREADS=8``, and
rdoq4's record run used 8, so both release runs use 8 threads (finding C3
of the design review). The runs go one after the other, or side by side on
cores split by the CPU affinity of the run's processes.

Record runs
-----------

``runs/signoff.csv`` holds rdoq's rows from release 1.2's record run,
unchanged, and rdoq4's from its record run (``make signoff CONFIG=rdoq4
SIGNOFF_ARGS=--record THREADS=8`` on ``f59a16c``, SIGNOFF PASS), which
``3d37843`` commits. rdoq4's record run rebuilt its routed DEF to sha256
``7db727e5...``.

rdoq
----

From a clean checkout of ``3d37843`` (no changed or untracked file), with
the locked limits beside it and an empty build folder, ``make signoff
CONFIG=rdoq THREADS=8 SIGNOFF_ARGS=--release`` started at 03:24 on cores 8
to 14 (CPU affinity), beside rdoq4's record run on cores 0 to 7. It rebuilt
every stage to the final DEF by 03:31, with netlist sha256 ``486bb76c...``
and final DEF sha256 ``1906869b...``, release 1.2's, and the hand-off views,
and its sign-off run (3,714 s at four jobs) ended **SIGNOFF PASS** with
``--release``: nothing pending, nothing left unrun, ``rebuilt`` found all
eight committed views equal to the ones just built, and ``record``
compared 17 of 17 figures with release 1.2's rows in ``runs/signoff.csv``.
Setup +17.6 ps at SS, hold +8.5 ps at FF, 53.3 mW, static drop 0.68%, as
in release 1.2.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  lvs          7 of 7 items passed, 346 s
    PASS  crossings    6 of 6 items passed, 437 s
    PASS  bench        16 of 16 items passed, 1013 s
    PASS  parasitics   3 of 3 items passed, 1290 s
    PASS  electrical   13 of 13 items passed, 1291 s
    PASS  slack        36 of 36 items passed, 1295 s
    PASS  corners      11 of 11 items passed, 1295 s
    PASS  macros       15 of 15 items passed, 1396 s
    PASS  coverage     3 of 3 items passed, 1405 s
    PASS  power        4 of 4 items passed, 1422 s
    PASS  rtl          7 of 7 items passed, 1824 s
    PASS  ir           2 of 2 items passed, 1942 s
    PASS  constrained  19 of 19 items passed, 2098 s
    PASS  clocks       16 of 16 items passed, 2098 s
    PASS  exceptions   3 of 3 items passed, 2098 s
    PASS  sdc          21 of 21 items passed, 2098 s
    PASS  routing      6 of 6 items passed, 2192 s
    PASS  gatesim      24 of 24 items passed, 3194 s
    PASS  drc          3 of 3 items passed, 3587 s
    PASS  mutants      2 of 2 items passed, 3714 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rdoq: 30 passed; not applicable: frozen, antenna, levels, faults

After it every own part of ``make signoff`` passed (``make signoff: every
part passed``; the run ended at 05:07, 6,187 s in all): the shift
simulation through all 64 chains of the final netlist, the four-state bench
runs, both clock-gate benches with their self-tests, the clock judge and
its self-test, the floorplan rules on the released DEF, the abstract check,
the pin trial (99 nets without overflow, markers or opens), the Liberty
check at SS, TT and FF (778 port slacks and, new in this release, 8 reset
arcs a corner, within 0.5 ps) with both self-tests refusing their spoiled
models, and the path classes with theirs.

rdoq4
-----

From a clean checkout of ``3d37843`` (no changed or untracked file), with
the locked limits beside it and an empty build folder, ``make signoff
CONFIG=rdoq4 THREADS=8 SIGNOFF_ARGS=--release`` started at 05:20, after
rdoq's release run had ended, on all 15 cores with no affinity set, beside
six of rdoq4's DRC draws at lower priority (``runs/rdoq4_closure.rst``). It rebuilt every
stage to the final DEF by 05:31, with netlist sha256 ``c9addf0f...`` and
final DEF sha256 ``7db727e5...``, the record run's, and the hand-off views
by 05:48; its sign-off run (8,527 s at two jobs) ended **SIGNOFF PASS**
with ``--release``: nothing pending, nothing left unrun, ``rebuilt`` found
all eight committed views equal to the ones just built, and ``record``
compared 17 of 17 figures with rdoq4's rows in ``runs/signoff.csv``. Setup
+18.1 ps at SS, +209.9 ps at TT and +261.4 ps at FF, hold +3.4 ps at FF,
+14.6 ps at TT and +26.3 ps at SS, 62.2 mW at sign-off's workload, static
drop 1.02% of VDD, 150,268 placed cells, 68 cycles a block and 108 of
latency, mutants 100% and control mutants 95% (19 of 20 by the design's own
bench, which a release counts; survivor 97 is caught only by the gate
bench), as in the record run. Since the final DEF is the record run's,
its layout picture is ``runs/rdoq4_closure.png``; rdoq's, the same DEF as release 1.2's, is ``doc/rdoq_layout.png``.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  structure    6 of 6 items passed, 87 s
    PASS  placement    4 of 4 items passed, 122 s
    PASS  crossings    6 of 6 items passed, 230 s
    PASS  lvs          7 of 7 items passed, 424 s
    PASS  equiv        6 of 6 items passed, 482 s
    PASS  grid         7 of 7 items passed, 1273 s
    PASS  parasitics   3 of 3 items passed, 2551 s
    PASS  electrical   13 of 13 items passed, 2551 s
    PASS  slack        36 of 36 items passed, 2555 s
    PASS  corners      11 of 11 items passed, 2557 s
    PASS  macros       15 of 15 items passed, 2946 s
    PASS  power        4 of 4 items passed, 3273 s
    PASS  rtl          7 of 7 items passed, 3521 s
    PASS  bench        16 of 16 items passed, 4156 s
    PASS  coverage     3 of 3 items passed, 4205 s
    PASS  ir           2 of 2 items passed, 4331 s
    PASS  routing      6 of 6 items passed, 4453 s
    PASS  constrained  19 of 19 items passed, 4676 s
    PASS  clocks       16 of 16 items passed, 4676 s
    PASS  exceptions   3 of 3 items passed, 4677 s
    PASS  sdc          21 of 21 items passed, 4677 s
    PASS  gatesim      24 of 24 items passed, 7446 s
    PASS  mutants      2 of 2 items passed, 8494 s
    PASS  drc          3 of 3 items passed, 8527 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rdoq4: 30 passed; not applicable: frozen, antenna, levels, faults

After it every own part of ``make signoff`` passed (``make signoff: every
part passed``; the run ended at 08:33, 11,530 s in all): the shift
simulation through all 80 chains of the final netlist, the four-state bench
runs, both clock-gate benches with their self-tests, the clock judge
(insertion 320.8 ps at SS and 210.1 ps at FF, skew 41.0 and 27.8 ps over
19,485 flops and 28 macro clock pins, port registers within 15.9 ps of the
mean, hold buffers 2.41% of cell area, SLVT 15.1%) and its self-test, the
floorplan rules on the released DEF, the abstract check, the pin trial (99
nets without overflow, markers or opens), the Liberty check at SS, TT and
FF (818 port slacks and 8 reset arcs a corner, within 0.5 ps) with both
self-tests refusing their spoiled models, and the path classes with theirs.

Hashes
------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Threads
     - Netlist sha256
     - Final DEF sha256
     - Same as
   * - rdoq
     - 8 (cores 8 to 14)
     - ``486bb76c...``
     - ``1906869b...``
     - release 1.2
   * - rdoq4
     - 8
     - ``c9addf0f...``
     - ``7db727e5...``
     - rdoq4's record run on ``f59a16c``
