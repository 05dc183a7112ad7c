rdoq4 first full pass
=====================

rdoq4 is the same RTL as release 1.2 built with four lanes and 20 macros in
an L of its own. This record covers its first full pass, from the trial
netlist (``runs/rdoq4_trial_synthesis.rst``) through floorplan, placement,
clock tree, routing and GDS to a whole sign-off run. The layout was built by
``make final CONFIG=rdoq4 THREADS=8`` on ``fa8c01a`` (final DEF sha256
``692f70bb...``), and sign-off ran as ``signoff run signoff/rdoq4.toml -j 2
--out build/signoff/rdoq4`` on that layout. Release 1.2's figures beside it
come from its record run (``runs/release_1.2.rst``).

Outline
-------

The Size rule of the specification on the trial netlist (18,503.9 um2 of
cells, 7,841.7 um2 of macros, 54% of the L, whole row pairs) gives a side of
255.96 um. The die is 65,515.5 um2 and the L 49,136.6 um2, with a starting
utilization of 53.6%. The specification now states this outline, and
``flow/rdoq4.mk`` fixes the side.

Floorplan and placement
-----------------------

The pins keep release 1.2's edges and order, with the 32 new scan pins on
the north edge of the west leg among the others. The macro step now budgets
each square before it places anything (review finding D4). It takes each
lane's logic from the cell area by its share of the registers, and counts
the shared logic for the corner square:

.. code-block:: text

    Macros: square budgets west leg 0.34, corner 0.73, south leg 0.34 (lanes 1 2 in the corner)
    Macros: lane 1 straddles the west leg, budgets west leg 0.52, corner 0.57

At three lanes the same step prints 0.44, 0.52 and 0.44 and places nothing
differently. We placed the plan's arrangement, with lanes 1 and 2 both in
the corner, and the straddling one, with lane 1's macros east of band A and
centred on the corner's boundary with the west leg. Lane 2 stays beside
band B's first column, and the placer put 27% of its registers into the
south leg by itself. Figures are ``make place`` (placed timing at SS, ideal
clocks, scan flops, clock gates, 5% OCV, 30 ps uncertainty),
``make square-density`` and ``make place-classes``:

.. list-table::
   :header-rows: 1

   * - Placement
     - Plan
     - Straddling
     - Straddling, reset arrival (first pass)
   * - WNS, TNS
     - -83.7 ps, -11,125.9 ps
     - -38.5 ps, -1,117.9 ps
     - -62.5 ps, -7,780.9 ps
   * - Density, west leg / corner / south leg
     - 0.50 / 0.52 / 0.49
     - 0.49 / 0.53 / 0.49
     - 0.49 / 0.53 / 0.49
   * - Worst rate-bank read
     - -45.1 ps (lane 2)
     - -7.1 ps (lane 1)
     - -13.5 ps (lane 0)
   * - Worst path inside a lane
     - -83.7 ps (lane 2)
     - -38.5 ps (lane 0)
     - -62.5 ps (lane 0)
   * - Lane 1, lane 2 registers in the corner
     - 88%, 66%
     - 93%, 69%
     - 92%, 69%

The densities came out even in all three, because the placer spreads the
corner's load, but with both lanes in the corner it pulled lane 2 apart from
its banks and paid 45 ps on its rate-bank read and 84 ps inside it. The
straddling arrangement is the one built.

The third column is the first pass. Its floorplan step times ``rst_n`` from
an expected mean clock arrival of 300 ps (see `Reset bounds`_), so
placement works on the reset bounds and leaves the lanes' own paths worse
than the second column. Its placed WNS, 6.2% of the period, is over the
aim of about 5%. After the repairs of the tree step and of the global
route no path is short at the global route's estimate, the worst at
+2.2 ps.

Clock tree
----------

The estimate (review finding D3) started from release 1.2's tree: 15,082
flops, 754 leaf buffers, eight levels (seven buffers to most flops, one
more behind a clock gate), 363.4 ps of insertion and 302.2 ps of mean
arrival at the tree step with placement's wire values, and 321.3 ps and
270.4 ps on sign-off's parasitics. rdoq4 has 19,485 ``clk`` flops, 353
clock gates and 28 macro clock pins, about 1,000 leaves at the same leaf
load, and its clock pin lies 384 um from the far corner of the south leg
against 347 um. The estimate was the same depth, with the 37 um of trunk
adding about 6 ps, or one more level (about 36 ps at SS) if the leaf count
passed what a level can take. That put insertion near 370 ps at the tree
step and 328 ps on sign-off's parasitics, or 406 and 364 ps with a level
more, and the mean near 308 and 276 ps. Trunks stay on M6 and M7 at double
width and spacing, and every tree cell is BUFx12 in SLVT, as in release 1.2.

.. list-table::
   :header-rows: 1

   * - Tree (tree step, placement's wire values)
     - Levels
     - Leaf buffers
     - Insertion, ps
     - Mean, ps
     - Skew, ps
   * - Release 1.2
     - 8
     - 754
     - 363.4
     - 302.2
     - 66.1
   * - rdoq4, plan placement
     - 9
     - 1,047
     - 428.0
     - 365.4
     - 71.8
   * - rdoq4, straddling placement
     - 8
     - 1,034
     - 371.6
     - 317.8
     - 46.9
   * - the same with ``-max_slew 45``
     - 8
     - 1,091
     - 379.1
     - 323.8
     - 48.0
   * - the same with ``-root_buf BUFx16f_ASAP7_75t_SL``
     - 8
     - 1,037
     - 391.5
     - 328.0
     - 68.5
   * - the same with ``-distance_between_buffers 60``
     - 12
     - 1,157
     - 402.6
     - 343.7
     - 48.3
   * - rdoq4 first pass
     - 8
     - 1,067
     - 369.6
     - 324.2
     - 36.5

A trial with ``-sink_clustering_size 32`` built nine levels and 1,160
leaves, with the tree builder's own latency 291.1 to 314.3 ps against 271.9
to 295.9 ps, and was stopped before its report. On the plan's placement the
tree took the extra level; on the straddling one it kept release 1.2's
depth, and the first pass came within 1 ps of the estimate's insertion at
the tree step and 16 ps above its mean. No other setting did better, so
the tree settings are release 1.2's.

Reset bounds
~~~~~~~~~~~~

The valid outputs pass an AND with ``rst_n``, and the bound of one period
from the pin to the port counts from the clock's mean arrival, so these
paths lose slack one for one with the mean. At placement the clock is
ideal and the mean is zero, and ``make place-classes`` shows them with
110 to 340 ps to spare, so placement never favoured them. After the tree and
global route of the straddling build, ``rst_n`` to ``dec_valid`` was the
only path short, by 8.4 ps. Two remedies were tried in the flow:

- a double-width rule on the twelve nets from the pin through its buffers:
  the repair after global route then ended at -49.8 ps on a lane 2 kernel
  path, TNS -2,438 ps, so the rule was taken out;
- timing ``rst_n`` at placement from the arrival that the tree is expected
  to reach (``RESET_BOUND_ARRIVAL_PS = 300`` in ``flow/rdoq4.mk``), which
  the tree step's second reading of the constraints replaces by the real
  one: the repair after global route then ended with no path short, the
  reset bound the worst at +2.2 ps, under the repair's 8 ps margin.

The first pass has the second. Sign-off's figure for the class is under
`Paths by class`_.

Global route and routing
------------------------

Global route leaves one gcell edge over its adjusted capacity, on M7 beside
lane 1's macro pins (62.7, 102.0 um), with free tracks under it,
as the router's log says. rdoq's gate stops at any overflow. rdoq4's first pass routes
on where every such edge keeps free tracks (``ROUTE_OVER_ADJUSTED`` in
``mk/config_rdoq4.mk``), and its closure takes this out. Earlier global
routes of rdoq4 left one edge at the inner corner of the L, and two edges
with M4's reserve cut to a fifth, so that setting was not kept. Detailed
routing ends with an empty marker report.

Sign-off
--------

The whole run ``signoff run signoff/rdoq4.toml -j 2 --out
build/signoff/rdoq4`` ran every check on the first pass's layout. Its
groups and their figures, beside release 1.2's record run:

The run ended **SIGNOFF FAIL**: 28 checks passed, and the one that failed
is ``record``, because ``runs/signoff.csv`` has no rdoq4 rows yet and only a
whole run with ``--record`` writes them (``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge; the macro
clock table's ``rebuilt`` entry came after the run started). Timing,
clocks, electrical, drop, power, routing, DRC (0 on the 136 of 676 windows
of the default draw, 179,716 stock-rule markers not judged), LVS, equiv,
gate simulation, crossings, bench, coverage, mutants and goals all passed.

.. code-block:: text

    figures: ... die_area_um2=65516 cell_area_um2=21338 power_mw=62.59
             setup_slack_ns=0.006742 hold_slack_ns=0.009955
    SIGNOFF FAIL rdoq4 (not signed off): 28 passed; failed: record;
             not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - rdoq4 first pass
   * - Setup WNS, func, SS / TT / FF
     - +17.6 / +118.2 / +171.5 ps
     - +6.7 / +107.7 / +162.8 ps
   * - Hold WNS, func, SS / TT / FF
     - +30.8 / +19.1 / +8.5 ps
     - +19.4 / +15.1 / +10.0 ps
   * - Setup WNS, shift, SS
     - +311 ps
     - +662.3 ps
   * - Insertion, SS / FF (clock judge)
     - 321.3 / 210.3 ps
     - 317.8 / 210.6 ps
   * - Mean arrival, SS (clock judge)
     - 270.4 ps
     - 279.8 ps
   * - Skew over flops and macro pins, SS / FF (clock judge)
     - 55.6 / 38.8 ps
     - 29.2 / 29.1 ps
   * - Port registers from the mean (clock judge, SS)
     - 9.9 ps
     - 12.5 ps
   * - Hold buffers
     - 3,529, 1.74% of cell area
     - 5,370, 2.03%
   * - SLVT share
     - 12.7% of cells
     - 17.6%
   * - Placed cells, cell area (sign-off's placement figures: every cell
       but macros, taps, fillers and decaps, tie cells included)
     - 114,446, 16,300.2 um2
     - 151,087, 21,337.8 um2 (150,387 and 21,307.1 um2 without the 700
       tie cells)
   * - Static drop, VDD / VSS
     - 0.68% / 0.55%
     - 0.68% / 0.59%
   * - Power at TT on sign-off's workload
     - 53.3 mW (7.8 mW standard cells)
     - 62.6 mW (10.3 mW standard cells, 52.3 mW macros of which 44 mW locked)
   * - Rate and latency (bench)
     - 68 cycles a block, 108 cycles
     - 68 cycles a block, 108 cycles
   * - Scan chains
     - 64, at most 263 flops, 15,341 in all
     - 80, at most 263 flops, 19,744 in all
   * - Router markers, DRC
     - 0, 0
     - 0, 0 (136 of 676 windows)

Clock figures are ``make clock-check CONFIG=rdoq4`` on sign-off's
parasitics, which passes with its self-test. The tree came out 10 ps under
the estimate's 328 ps of insertion on sign-off's parasitics and 4 ps over
its mean of 276 ps.

Paths by class
~~~~~~~~~~~~~~

``make path-classes CONFIG=rdoq4``, with its self-test passing, gives the
worst path of each class on the final netlist with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - Reset bounds, rst_n to the valid outputs
     - +6.7 (``dec_valid``)
     - no hold relation
   * - Level ports
     - +11.9 (``rst_n`` to ``lvl_valid``)
     - +23.2
   * - Kernel
     - +17.6
     - +24.8
   * - Lambda-rate products and squares
     - +19.0
     - +14.4
   * - Macro to flop or macro
     - +21.4
     - +188.7
   * - Rate-bank read into the trellis input flops
     - +28.4
     - +197.6
   * - Flop to macro
     - +33.7
     - +18.3
   * - Trellis add, compare and select
     - +34.0
     - +15.4
   * - Residual ports
     - +38.6 (``rst_n`` to ``res_ready``)
     - +15.5
   * - Bank address and grant into the rate banks
     - +74.6
     - +18.3
   * - Corner-stage broadcast to the far lanes
     - +131.8
     - +16.9
   * - Coefficient ports
     - +150.1 (``rst_n`` to ``coef_valid``)
     - +26.8
   * - Scan chain links
     - +236.1
     - +10.0

The reset bounds lead, as review finding D3 foresaw: ``dec_valid`` has
6.7 ps and ``lvl_valid`` 11.9 ps, against 17.6 ps for ``dec_valid`` in
release 1.2. No class that the fourth lane adds (the broadcast to the far
lanes, the crossbar across the larger L, the comparator over four lanes)
fails, so the RTL is unchanged. The most hold buffers sit on the bank
address and grant class (297) and on the residual ports (194).

Correlation
~~~~~~~~~~~

``make rc-compare CONFIG=rdoq4`` compares the flow's estimates on the
global route with sign-off's extraction of the final layout:

.. code-block:: text

    parasitics      setup SS  hold FF  insertion  mean clk
    global_routing      -1.2     12.9      321.5     299.1
    extracted            6.2      9.2      317.9     300.3
    estimate less extraction, 500 worst extracted endpoints (ps)
    global_routing  setup SS   median -6.9   p99 4.0   max 8.3
    global_routing  hold FF    median  0.4   p99 4.8   max 5.7

The global route's estimate is pessimistic at the median and optimistic by
at most 8.3 ps for setup and 5.7 ps for hold. The setup margin of 8 ps,
fitted on release 1.2, falls 0.3 ps short of that, so rdoq4's closure needs
a setup margin of 9 ps in its own settings; the hold margin of 13 ps covers
the hold optimism by 7.3 ps and stays. The first pass was built with 8 and
13 ps and keeps them, so that its files reproduce it.

Function at four lanes
----------------------

- The locked bench passes all twelve runs at four lanes, on the RTL and in
  sign-off's bench check: 68 cycles a block on the workload against the
  limit of 72, and a latency of 108 cycles against 120, so no run needs a
  row in ``tb/pending``.
- ``make stall-bench CONFIG=rdoq4``: every run passes; the workload run has
  7 stalls, all behind the step read (lane 0 bank 0: 3; lane 1 banks 0 and
  1: 2 each), none behind the other lane of a copy; over all twelve runs 209
  stalls in 111,849 request cycles, 103 behind the ring (98 of them a ring
  write holding both banks of the pair) and 106 behind the step read. The
  self-test fails on a crossbar without partner banks, as it must.
- ``make four-state``, ``gate-bench``, ``clock-gate-bench`` with
  ``CONFIG=rdoq4``: every run passes, and both self-tests refuse their
  spoiled copies.
- ``make equiv CONFIG=rdoq4``: the placed netlist is equivalent to the RTL
  (scan_en held at 0, the 80 scan outputs left out); sign-off's ``equiv``
  passes on the final netlist.
- ``make scan-shift CONFIG=rdoq4``: all 80 chains shift clean on the final
  netlist.
- Coverage in the whole run: 99.6% of lines and 99.4% of branches. Mutants:
  30 of 30 and 19 of 20 in control logic; survivor 97, the kernel's
  ``busy`` term stuck at 1 (the clock gate held open while idle), changes no
  port, as survivor 96 did at three lanes. With the gate bench's latency run
  added as an extra bench of rdoq4's configuration (``03dc2dd``),
  ``--only mutants`` catches 30 of 30 and 20 of 20; at a release only the
  design's own bench counts, which stays at 19 of 20.

Power for the pipe
------------------

``make pipe-power CONFIG=rdoq4`` over the workload run's back-to-back
window (21,236.75 to 23,888.75 ns, 2,652 cycles, 39 blocks at 68.0 cycles
a block): 129.0 mW at TT, 87.7 mW of it macros (44 mW of locked figures)
and 41.3 mW standard cells, 2.93 mW leakage; at SS 100 C 123.7 mW with the
locked figures (79.7 mW before them) and 4.97 mW leakage; static drop
1.14% of VDD and 1.08% of VSS. Release 1.2's window gives 103.3 mW, 98.8 mW
at SS and 1.10% / 1.19% (``doc/integration.rst``).

Layout
------

.. image:: rdoq4_first_full_pass.png

The picture (``make picture CONFIG=rdoq4`` on the final DEF) shows band A
against the west edge with lane 1's macros east of it, across the corner's
boundary, lane 0 against the notch's west edge, lane 2 beside band B's
first column and lane 3 in the south-east corner under the notch.

Open
----

- The global route's estimate was up to 8.3 ps optimistic for setup, so
  the closure takes a setup margin of 9 ps in rdoq4's settings.
- Sign-off's ``record`` fails until a whole run with ``--record`` writes
  rdoq4's rows; the whole run took 2 h 27 min at ``-j 2``.
- Global route leaves one gcell edge over its adjusted capacity beside lane
  1's pins, with free tracks, which rdoq's gate would refuse.
- The placed WNS is 62.5 ps, over the aim of about 5% of the period, since
  placement now works on the reset bounds.
- The reset bounds keep 6.7 and 11.9 ps at SS, and the flow's correlation
  margin of 8 ps is fitted on release 1.2; the first remedy tried, a
  double-width rule, made timing worse and was taken out.
- rdoq4's outline (255.96 um) is stated in the specification but not yet a
  locked die-area goal, and rdoq4 has no hand-off views beside the macro
  clock table.
- Sign-off's ``record`` has no rdoq4 rows in ``runs/signoff.csv`` yet.
