Release 1.2
===========

Release 1.2 is commit ``e16a329``. It is a new full layout of the same
function, clock, outline, pin edges, pin order and macro placement as
release 1.1, built for less power at sign-off's workload. The macro script
and the constraints are unchanged since ``51abc03``, and the floorplan
script changed only at the notch. Three changes make it:

- every macro clock pin and twelve register groups run behind clock gates
  (RTL ``d761d2e``);
- the tree step keeps each gated macro clock on its gate and drives the
  gates from the tree (flow ``5effc02``);
- the floorplan places the 83 coefficient pins on the notch edges, so the
  release 1.1 pin ECO and its ``[frozen]`` judgement are gone (flow
  ``6c76552``).

Two runs made the figures below. The record run, ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on ``30d846b`` in the main build folder, wrote
``runs/signoff.csv``, which ``e16a329`` commits. The release run, ``make
signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of
``e16a329``, is described under `The release run`_. Both rebuilt the same
final DEF (sha256 ``1906869b...``). Figures are from the record run unless
named otherwise.

Power
-----

Sign-off's power check at TT on its workload (``+test=workload +seed=1``,
the whole run, the locked macro figures), split by ``make power-report`` on
each run's sign-off folder. Release 1.1's column is from
``power_baseline.rst``. Figures in mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
     - Change
   * - Macros, Liberty (their views' clock-pin energy, leakage, outputs)
     - 64.108
     - 6.503
     - -57.605
   * - Macros, locked figures
     - 39.000
     - 39.000
     - 0
   * - Clock tree buffers and wire
     - 3.509
     - 2.492
     - -1.017
   * - Clock gates
     - 0.089
     - 0.156
     - +0.067
   * - Flops
     - 4.768
     - 2.777
     - -1.991
   * - Hold buffers
     - 0.131
     - 0.120
     - -0.011
   * - Data path
     - 2.462
     - 2.297
     - -0.165
   * - Standard cells (``power_mw`` less ``macro_power_mw``)
     - 10.959
     - 7.841
     - -3.118 (-28.5%)
   * - ``power_mw``
     - 114.067
     - 53.343
     - -60.724 (-53.2%)
   * - ``macro_power_mw``
     - 103.108
     - 45.503
     - -57.605

The targets, as ``power_baseline.rst`` reads them: at most 106.6 mW in all
(met, 53.3 mW), and standard-cell power 10% below release 1.1's, at most
9.87 mW (met, 7.84 mW). The issue's figure of 75.1 mW of logic counts the
macros' Liberty power as logic (review finding P1); read that way, logic
fell from 75.07 to 14.34 mW, 81% less.

Leakage at SS, 0.63 V, 100 C, from ``scripts/power_corner.tcl`` with the
same activity on sign-off's SS parasitics (the macros have their typical
view at every corner):

.. list-table::
   :header-rows: 1

   * - Leakage at SS 100 C (mW)
     - Release 1.1
     - Release 1.2
   * - LVT cells
     - 0.344
     - 0.380
   * - RVT cells
     - 0.130
     - 0.135
   * - SLVT cells
     - 1.936
     - 1.378
   * - Macros (typical view)
     - 2.191
     - 2.191
   * - All
     - 4.601
     - 4.084

Leakage at SS is 0.52 mW lower, so the target (no higher than release 1.1)
is met. The session's SS total before the locked figures is 14.57 mW,
against 75.15 mW in release 1.1.

By unit (standard cells without the clock tree; the macros are in the first
rows of the class table):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
   * - Transform kernel
     - 1.456
     - 1.415
   * - Trellis
     - 1.428
     - 1.349
   * - Corner stage
     - 0.595
     - 0.546
   * - Front end
     - 0.631
     - 0.484
   * - Context
     - 0.982
     - 0.434
   * - Row pass
     - 1.244
     - 0.379
   * - Column pass
     - 0.248
     - 0.241
   * - Transpose and coefficient buffers
     - 0.105
     - 0.126
   * - Output
     - 0.103
     - 0.097
   * - Quantizer
     - 0.407
     - 0.090
   * - Rate crossbar and rate banks
     - 0.026
     - 0.040
   * - Ring
     - 0.033
     - 0.038
   * - Configuration
     - 0.123
     - 0.033
   * - Comparator, scan tables, other
     - 0.069
     - 0.077
   * - All units
     - 7.450
     - 5.349

The report in the build folder (``reports/power/power_breakdown.rst``) also
gives every clock gate with its flops and open share, the 925 flops that
still have no gate, and each unit's share of cycles at work.

The changes
-----------

Each change came from a line of the baseline, largest first. The power
gains are read by class from the two breakdowns above; the changes were
not built one at a time, so the split between the first two rests on the
classes they touch.

**Macro clock gates (review finding P2).** The views charge 1.345 pJ on
every edge of a macro clock pin, enabled or not, and the 23 pins toggled on
every cycle: 61.9 mW, while the macros are enabled in 1.5% to 13% of the
cycles. Each pin now runs behind an ``rdoq_clock_gate`` enabled by the
macro's ``ce``, ``ren`` or ``wen``. The macros' Liberty power fell from
64.11 to 6.50 mW (-57.6 mW); their clock energy now follows the open share,
12.7% for the coefficient buffers' read gates and 1.5% to 8.6% for the rate
banks. A macro's read data now hold the last word read until the next read.

**Register group gates (P3).** 2,712 flops had no gate and took 3.35 mW,
most of them registers that load under an enable. Twelve groups of the
front end, the configuration, the row pass, the quantizer and the context
now run behind gates enabled by the OR of their write conditions, and two
more groups share an existing gate. The flops without a gate are 925
(1.21 mW), all flops 2.78 mW (-1.99 mW), and the ungated part of the tree
1.83 mW (2.86 mW before, 118 buffers from the ports to the leaves and
gates). The row pass (-0.87 mW), the context (-0.55) and the quantizer
(-0.32) gained most. What is left ungated is mostly plain pipelines, which
load on every edge: the corner stage (274 flops, 0.43 mW) and the front
end's port registers (176, 0.33 mW).

Both RTL changes are in one commit. The bench (68 cycles a block, latency
108), coverage (99.6% of lines, 99.4% of branches), mutants (30 of 30, 19
of 20 in control, survivor 96 as before), ``make equiv``, the four-state
runs, the kernel gate bench and a new bench of the new gates
(``make clock-gate-bench``, 12 runs, and its self-test, which holds the
buffers' write gates open) passed on it. The specification's Clock gates
section says when each gate opens.

**The tree step for gated macros (P4).** The tree step used to hold the
macro clock pins back and hang them on buffers of their own, which would
have bypassed the new gates. Three trials of the tree step on the gated
RTL, read from the tree and route clock reports at SS with the flow's
estimates (the trial folders were not kept; the figures are those recorded
in the commit of the tree step):

.. list-table::
   :header-rows: 1

   * - Trial
     - Macro clock pins
     - Result
   * - RTL's ICGx1 on each macro, gates left to the tree builder
     - 456 to 499 ps against a flop mean of about 310 ps
     - setup -130.8 ps, 7,145 hold buffers; an ICGx1 takes over 200 ps
       into a macro clock pin's 25 fF
   * - gates swapped to ICGx8DC, hung on the parent of the nearest leaf
     - up to 359 ps
     - insertion 406 ps, flop skew 78 ps: the gate's 6 fF clock pin made
       the leaves beside it up to 80 ps late
   * - ICGx8DC beside the macro, driven by a BUFx12 from two levels above
       the nearest ungated leaf (kept)
     - 272 to 306 ps against a flop mean of 302 ps
     - skew 66.1 ps (flops 56.6) at route; clock judge on sign-off's
       parasitics 55.6 ps (flops 46.1), insertion 321.3 ps

The kept step costs some skew: the clock judge reads 55.6 ps at SS against
41.0 ps in release 1.1, and sign-off 46.1 ps against 30.6, both within
80 ps. Hold buffers fell from 4,164 to 3,529 (1.74% of cell area against
2.09%), and the SLVT share from 20.1% to 12.7% of cells. No Vt recovery step
was run; we did not trace which repairs took fewer SLVT cells, but the SLVT
cells' leakage at SS fell with them (1.94 to 1.38 mW).

**Pins on the notch edges (P5).** The floorplan stopped the coefficient
pins two tracks short of the notch, and release 1.1 lengthened them by an
ECO whose router check had to accept 166 markers against the notch
obstruction. On M4 to M7 the obstruction now starts 72 nm inside the notch,
the router's wide-metal spacing to an obstruction, and the floorplan places
the pins on the edges. The router's marker report (``5_route_drc.rpt``) is
empty, sign-off's ``routing`` and ``drc`` pass, and ``make
check-floorplan-final`` passes with no edge tolerance. The ECO stage, its
flow variant and the ``[frozen]`` table are gone, since the release is a
full layout. The picture shows the inner corner, with the south-edge pins on
the notch edge:

.. image:: release_1.2_notch.png

**Candidates not taken.** Data-path isolation: the data path takes
2.30 mW, and its largest units, the kernel and the trellis, already sit
behind gates that are open 10% to 13% of the cycles; the rest of their
switching comes while they work. Vt or size recovery by slack: not run, as
leakage at SS was already below release 1.1's; it remains a candidate
(1.38 mW of SLVT leakage at SS). The hold buffers and the tree were not
worked on apart from the tree step.

Correlation and margins
-----------------------

``make rc-compare`` on the record run's layout and sign-off parasitics
(``correlation.rst``, section Release 1.2). Over the 500 worst extracted
endpoints, the flow's global-route estimate against the extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Median
     - p99
     - Max (estimate optimistic)
     - Margin
   * - setup at SS
     - -6.2
     - +0.7
     - +3.6
     - 8 ps, kept
   * - hold at FF
     - +0.4
     - +5.8
     - +12.3
     - 13 ps, kept

Both margins cover the largest optimism seen on this layout, the hold margin
by 0.7 ps. An earlier trial of the clock-gated RTL (before the last two
edits of ``d761d2e``, judged only by sign-off's slack, clocks, power and IR
checks: setup +28.7 ps at SS, hold +6.7 ps at FF, skew 54 ps, 53.46 mW,
drop 0.97%) gave, by the same comparison, setup p99 6.9 and max 8.7 ps and
hold p99 9.6 and max 11.8 ps. There one setup endpoint was 0.7 ps more
optimistic than the setup margin covers; sign-off's setup slack there was
+28.7 ps. The margins are kept as they are: the hold margin covers both
layouts, and the setup margin all but one endpoint of one trial, where
setup did not bind.

Sign-off figures
----------------

From the record run's ``report.json`` and its clock judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup WNS, func SS / TT / FF (ps)
     - +16.9 / +136.1 / +189.1
     - +17.6 / +118.2 / +171.5
   * - setup WNS, shift SS / TT / FF (ps)
     - +643.3 / +759.0 / +821.8
     - +311.0 / +536.2 / +660.9
   * - hold WNS, SS / TT / FF, both modes (ps)
     - +26.0 / +18.0 / +10.2
     - +30.8 / +19.1 / +8.5
   * - TNS, every mode and corner
     - 0
     - 0
   * - skew, sign-off (ps)
     - 30.6
     - 46.1
   * - port registers from the clock's mean, clock judge at SS (ps)
     - 11.0
     - 9.9 (sign-off's port skew: 26.4)
   * - clock judge: insertion SS / FF, skew SS / FF (ps)
     - 300.7 / 198.2, 41.0 / 33.7
     - 321.3 / 210.3, 55.6 / 38.8
   * - hold buffers, SLVT share
     - 2.09%, 20.1%
     - 1.74%, 12.7%
   * - static drop, VDD / VSS
     - 1.39% / 1.32% at 114.1 mW
     - 0.68% / 0.55% at 53.3 mW
   * - power at TT, ``power_mw`` / ``macro_power_mw`` (mW)
     - 114.07 / 103.11
     - 53.34 / 45.50
   * - DRC, router markers
     - 0, 0
     - 0, 0 (see `DRC windows`_)
   * - wire length (um)
     - 728,336
     - 732,217
   * - die area (um2); placed cells, cell area (um2)
     - 53,416.5; 115,105, 16,325.5
     - 53,416.5; 114,446, 16,300.2
   * - synthesized cells, registers, clock gates
     - 103,831, 15,347, 227
     - 104,179, 15,347, 280
   * - bench: cycles a block, latency
     - 68, 108
     - 68, 108
   * - coverage, mutants (all, control)
     - 99.6% / 99.5%; 30 of 30, 19 of 20
     - 99.6% / 99.4%; 30 of 30, 19 of 20

The worst setup path at SS is the reset bound from ``rst_n`` to
``dec_valid`` (+17.6 ps); the worst between registers runs from a rate
bank's read data into the trellis (+24.2 ps). Setup in shift mode fell to
+311 ps, on a path from the ring's head pointer to the configuration's
operation register, far above the limit at the 10 ns shift clock.

The path classes (``make path-classes``, part of ``make signoff``) time
every output group under the stricter reading of the hand-off SDC too. No
group would miss its budget: decision +17.6 ps, levels +43.6, coefficients
+142.9 and ring +5,570.9 ps at SS; hold at FF from the late arrival is least
at the coefficient outputs, +30.7 ps (``doc/integration.rst``).

DRC windows
-----------

Sign-off's deck runs on 116 of the die's 576 windows of 9.63 um, and
``--seed`` draws another sample. The final GDS of the main build folder
(sha256 ``0a31d92d...``, from the same final DEF as both runs) was checked
with the default draw and with seeds 1 to 17, 19, 21, 23 and 25, 22 draws
in all, each by ``signoff run signoff/rdoq.toml --only drc --seed N -j 3``
with its own ``--out`` (``build/signoff/drc_seedN``, the default draw in
``drc_seed0``), three at a time beside the record run. Every draw passed
with 0 violations (``drc_violations``; the stock markers are not judged).
The record run's and the release run's own DRC took the default draw's 116
windows.

``make drc-windows`` finds each clip's window as release 1.1 did
(``release_1.1.rst``); the rows are in ``drc_windows.tsv``, which now holds
release 1.2's draws.

.. list-table::
   :header-rows: 1

   * - Draws, in the order the script read them
     - New windows
     - Covered in all
   * - default (seed 0)
     - 116
     - 116
   * - seeds 1, 10 to 17, 19
     - 74, 45, 36, 17, 17, 13, 9, 9, 7, 4
     - 347
   * - seeds 2, 21, 23, 25
     - 1, 2, 4, 2
     - 356
   * - seeds 3 to 9
     - 5, 0, 5, 3, 2, 2, 2
     - 375

The 22 draws covered 375 of the 576 windows, 374 of the 432 that the L
covers and one in the notch. The 58 windows of the L that no draw took lie
mostly at its edges: 12 in the west column (x 0 to 9.6 um), 7 in the east
column of the south leg, 7 in the bottom row, 6 each in the two columns
under the notch's west end (x 115.6 to 134.8 um) and 8 in the
column at x 154.1 to 163.7 um. As in release 1.1, the draws seem to choose
among about 380 windows (the last seven draws added 19), and why they pass
the others by was not looked into. Not every window of the L has been
checked once; the count reached is 374 of 432.

The release run
---------------

From a clean checkout of ``e16a329``, with the locked limits beside it and
the build folder empty, ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
ran from 09:00 to 10:50 (110 minutes, beside the DRC draws for most of it).
It rebuilt every stage to the final DEF (sha256 ``1906869b...``, equal to the
record run's; the GDS differs only in its date stamps) and the hand-off
views, and then ran the whole sign-off with ``--release``. Sign-off passed
with nothing pending and nothing left unrun, ``rebuilt`` found all eight
committed views equal to the ones just built, and ``record`` compared its
figures with the record run's row in ``runs/signoff.csv`` (17 of 17). Every
figure of its ``report.json`` equals the record run's, other than run
times. Every own check of ``make signoff`` passed after it.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 58 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  placement    4 of 4 items passed, 85 s
    PASS  structure    6 of 6 items passed, 87 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  crossings    6 of 6 items passed, 326 s
    PASS  lvs          7 of 7 items passed, 454 s
    PASS  parasitics   3 of 3 items passed, 888 s
    PASS  electrical   13 of 13 items passed, 888 s
    PASS  slack        36 of 36 items passed, 893 s
    PASS  corners      11 of 11 items passed, 894 s
    PASS  bench        16 of 16 items passed, 1122 s
    PASS  power        4 of 4 items passed, 1374 s
    PASS  coverage     3 of 3 items passed, 1498 s
    PASS  macros       15 of 15 items passed, 1511 s
    PASS  clocks       16 of 16 items passed, 1799 s
    PASS  constrained  19 of 19 items passed, 1799 s
    PASS  exceptions   3 of 3 items passed, 1799 s
    PASS  sdc          21 of 21 items passed, 1800 s
    PASS  ir           2 of 2 items passed, 1925 s
    PASS  routing      6 of 6 items passed, 2156 s
    PASS  rtl          7 of 7 items passed, 2471 s
    PASS  gatesim      24 of 24 items passed, 3626 s
    PASS  drc          3 of 3 items passed, 3964 s
    PASS  mutants      2 of 2 items passed, 4071 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rdoq: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff: every part passed

``frozen`` is not applicable, as the release is a full layout. The test
command of CI also ran on a clean clone of ``d22f6d4`` (the release commit
and one documentation commit after it) with an empty ``HOME``: ``.ci/run`` passed in
708 s.

Open at the release
-------------------

- Sign-off's DRC samples windows: 22 draws covered 374 of the L's 432
  windows, and 58 were never drawn.
- Survivor 96 stays a survivor of sign-off's mutant draw; only the kernel
  gate bench catches it, and that bench was not run on a netlist. The new
  gates' bench (``make clock-gate-bench``) was not run on a netlist either.
- The clock-gate bench lets the scan table, bank and configuration result
  gates open in the 16 ring cycles after a ring operation that uses them; a
  gate that opened a little late inside that window would pass.
- The macros have typical views only, so their figures at SS are the
  typical ones, and sign-off calls their paths estimates.
- Flop skew at SS rose from 30.6 to 46.1 ps (sign-off), the cost of
  driving the macro gates from the tree.
- The pipe must excuse its placement checks for reconstruction inside the
  abstract's bounding square; that was not tried with a placer.
- The hand-off SDC counts output delays from the reference register's
  kinder arrival; the path classes give the stricter reading, and the
  Liberty check still follows the flat timing.
- The resets' arcs to the valid outputs are left out of the Liberty check.
- The hold margin covers the largest optimism seen on this layout by
  0.7 ps, and the setup margin was 0.7 ps short of it on one endpoint of an
  earlier trial, where setup did not bind.
- The residual inputs' hold slack at FF fell from +18.7 to +8.6 ps, which
  is what the pipe's registers driving them may be clocked late by.
- No Vt or size recovery by slack was run.
