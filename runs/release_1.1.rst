Release 1.1
===========

Release 1.1 is commit ``51abc03``. It keeps the routed layout of release 1.0
and changes what the pipe receives: the coefficient pins reach the notch
edges by a metal-only ECO, the abstract leaves the notch open, and the
Liberty models carry sign-off's derates. From a clean checkout of it, with
the locked limits beside it, ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` ran from 01:48 to 03:24 (96 minutes). It rebuilt
every stage to the routed layout of release 1.0 (final DEF ``459ec932...``,
as before), the ECO stage and the hand-off views, and then ran the whole
sign-off with ``--release``.

Sign-off (``signoff run signoff/rdoq.toml -j 4 --out build/signoff/rdoq
--release``) passed with nothing pending, with ``frozen`` judged and
``rebuilt`` finding all eight committed views equal to the ones just built;
``record`` compared its figures with the closure run's in ``runs/signoff.csv``
(17 of 17 within 2%). Every own check of ``make signoff`` passed after it.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  structure    6 of 6 items passed, 88 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  crossings    6 of 6 items passed, 245 s
    PASS  frozen       24 of 24 items passed, 343 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  lvs          7 of 7 items passed, 463 s
    PASS  bench        16 of 16 items passed, 991 s
    PASS  coverage     3 of 3 items passed, 1030 s
    PASS  parasitics   3 of 3 items passed, 1123 s
    PASS  electrical   13 of 13 items passed, 1123 s
    PASS  slack        36 of 36 items passed, 1127 s
    PASS  corners      11 of 11 items passed, 1127 s
    PASS  macros       15 of 15 items passed, 1330 s
    PASS  constrained  19 of 19 items passed, 2131 s
    PASS  exceptions   3 of 3 items passed, 2131 s
    PASS  clocks       16 of 16 items passed, 2131 s
    PASS  sdc          21 of 21 items passed, 2132 s
    PASS  routing      6 of 6 items passed, 2277 s
    PASS  power        4 of 4 items passed, 2308 s
    PASS  rtl          7 of 7 items passed, 2347 s
    PASS  ir           2 of 2 items passed, 2770 s
    PASS  gatesim      24 of 24 items passed, 3027 s
    PASS  drc          3 of 3 items passed, 3531 s
    PASS  mutants      2 of 2 items passed, 3649 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rdoq: 31 passed; not applicable: antenna, levels, faults
    make signoff: every part passed


The layout
----------

``make eco`` (``flow/eco.tcl``) reads the routed database of the base flow
and finds the notch as the obstruction that reaches the die's north-east
corner. It lengthens each of the 83 coefficient pins on its own layer and
track until it meets the notch edge that it faces, two tracks (96 nm on M4
and M5, 128 nm on M6 and M7) past its old end:

::

    extended 21 pins on M4 at the notch's west edge
    extended 21 pins on M6 at the notch's west edge
    extended 21 pins on M5 at the notch's south edge
    extended 20 pins on M7 at the notch's south edge
    router check: 166 markers of extended pins against the notch obstruction, 0 others

Each wire still joins its pin where it did, so nothing is rerouted. The
router's own check counts a pin that meets the block's obstruction as a
short and an end-of-line space against it, two markers a pin. The
obstruction is the block router's keep-out and not metal, so the stage
accepts exactly those 166 at the notch edge and stops on any other marker.
Sign-off's router check, run afresh on the released DEF, reports none. The
flow's final report and GDS merge then run on the result in the flow variant
``eco``, and the netlist is unchanged.

Sign-off judges the change as an ECO (``[frozen]``): the start is the routed
DEF before the ECO, every kind but ``pins`` is kept, and every layer but M4
to M7 must hold the same wires, vias and fill.

.. list-table::
   :header-rows: 1

   * - Frozen item
     - Changes
   * - ports, netlist, clock tree, logic, placement, base layers, pin order,
       outline
     - 0
   * - V0, M1 to M3, V1 to V9, M8, M9, Pad
     - 0
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets changed (``nets_rerouted``)
     - 83, at their pins alone
   * - M4, M5, M6, M7 (run without those layers excused)
     - 21, 21, 21, 20 pin shapes; no wire or via

The last row is from a first run that named every layer (``eco_frozen``):
it failed on exactly those pin shapes, such as ``coef_data[11] (wire new at
115.281 118.524)``, and on nothing else. The picture shows the inner corner
after the ECO, the south-edge pins meeting the notch edge:

.. image:: release_1.1_notch.png

The abstract and its access
---------------------------

The abstract obstructs M1 to M8 over the L only and nothing in the notch. Its
header gives the L's corners, because the kit has no OVERLAP layer. The
clearing around each signal pin on its own layer is one track pitch or the
layer's 72 nm wide-metal spacing, whichever is more: with one pitch, the
trial's router flagged each pin against the obstruction beside it (199
spacing markers).

``make pin-trial`` places the abstract 8.64 um inside a small top, puts one
buffer in the notch for each coefficient pin in place of reconstruction, and
routes those 83 nets and 16 nets from ports on its own die edges to the
pins at both ends of every other interface.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Result
   * - release 1.1 (``make pin-trial``)
     - ``PASS pin trial: 99 nets routed without overflow, markers or opens``
   * - release 1.0 (``make pin-trial-1.0``)
     - ``[ERROR GRT-0116] Global routing finished with congestion``;
       ``FAIL pin trial: global-route overflow 2271``

The timing models
-----------------

Each corner now has a late model (``rdoq_CORNER_max.lib``) and an early one
(``_min``), measured by ``scripts/handoff_liberty.tcl`` on the flat netlist
and SPEF with sign-off's derates, and read by a top with ``-max`` and
``-min``. The Liberty check times both in a small top and compares every
port's setup and hold slack with the derated flat timing, failing above
0.5 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port slacks
     - Worst difference, inputs setup / hold (ps)
     - Worst difference, outputs setup / hold (ps)
   * - SS
     - 778
     - 0.01 / 0.01
     - 0.01 / 0.01
   * - TT
     - 778
     - 0.01 / 0.01
     - 0.01 / 0.00
   * - FF
     - 778
     - 0.01 / 0.01
     - 0.01 / 0.01

These are from the hand-off run of the released layout in the main build
folder (``make handoff-liberty-check``). The self-test raises
``coef_last`` by 50 ps in both SS models and fails on that port for setup
and hold. The models are about 1.0 MB each, against 346 kB for release 1.0's
single model.

The rtl check without ``[[retimed]]``
-------------------------------------

The corner stage's one-bit lane arrays are now packed vectors, because
sign-off's RTL reader and synthesis numbered their unpacked elements in
opposite orders and the check paired lane 0 with lane 2 (``retimed.rst``).
Synthesis gives the same netlist byte for byte. Without the entry, a run of
``--only lock,design,bench,coverage,mutants,equiv,rtl`` on the released
layout (``rtl_packed``) passed every check, rtl with 7 of 7 items in 903 s.

The kernel clock gate
---------------------

Survivor 96 holds the kernel's clock gate open while its pipeline is empty.
It changes no port, and sign-off's bench may read ports only, so it stays a
survivor of sign-off's draw (19 of 20 caught in control logic, 30 of 30
over all modules). ``make gate-bench`` runs the bench's 12 runs with a
checker on every kernel gate and passes, and ``make gate-bench-selftest``
fails it on a copy of the RTL with the gate held open (``mutants.rst``).

DRC windows
-----------

Sign-off's deck runs on 116 of the die's 576 windows of 9.63 um, a fifth,
and ``--seed`` draws another sample. The released layout was checked with
the default draw and with seeds 1 to 17, 19, 21, 23 and 25, 22 draws in
all, each by ``signoff run signoff/rdoq.toml --only drc --seed N -j 4`` with
its own ``--out`` (``build/signoff/drc_seedN``). They ran on the released
layout of the main build folder, whose DEF is the release run's and whose
GDS differs from it only in the date stamps. The release run's own DRC took
the same 116 windows as the default draw. Every draw passed with 0
violations (``drc_violations``; the stock markers are not judged).

The check names no window, so ``make drc-windows`` (``scripts/drc_windows.py``)
finds each window from its clip (``drc/windowN.gds``): the clip keeps whole
every shape that reaches into the window, so the window is the grid cell that
the most shapes reach. A clip whose shapes reach several cells equally, or
whose cell another clip of the same draw already holds, is counted as not
told apart and covers nothing. The rows are in ``drc_windows.tsv``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows told apart
     - New
     - Covered in all
   * - default (seed 0)
     - 116
     - 116
     - 116
   * - seeds 1, 2, 3
     - 116, 114, 116
     - 70, 48, 39
     - 273
   * - seeds 4 to 9
     - 115, 116, 116, 115, 114, 116
     - 17, 13, 15, 10, 7, 6
     - 341
   * - seeds 10 to 17
     - 115, 115, 115, 116, 114, 116, 116, 115
     - 3, 4, 2, 2, 4, 3, 5, 1
     - 365
   * - seeds 19, 21, 23, 25
     - 113, 116, 116, 114
     - 1, 1, 3, 0
     - 370

The 22 draws covered 370 of the 576 windows, 369 of the 432 that the L
covers and one at the notch's edge. The count had nearly stopped growing
(the last eight draws added 15), so the draws seem to choose among about
380 windows, and we stopped there. The 63 windows of the L that no draw
took lie mostly in a few columns (the west edge, x 38.5 to 48.2 um in the
west leg, x 154.1 to 163.7 um in the south leg), in the bottom row and
beside the notch. Why the draws pass them by was not looked into. Not every window has therefore been checked once; the
count reached is 370.


Figures
-------

All from the release run's ``report.json`` and its clock judge, on the
released layout. Every timing and power figure equals release 1.0's to the
reported digit; wire length grew by 8 um, the lengthened pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup WNS, func SS / TT / FF (ps)
     - +16.9 / +136.1 / +189.1
     - +16.9 / +136.1 / +189.1
   * - setup WNS, shift SS / TT / FF (ps)
     - +643.3 / +759.0 / +821.8
     - +643.3 / +759.0 / +821.8
   * - hold WNS, SS / TT / FF, both modes (ps)
     - +26.0 / +18.0 / +10.2
     - +26.0 / +18.0 / +10.2
   * - TNS, every mode and corner
     - 0
     - 0
   * - skew, sign-off (ps)
     - 30.6
     - 30.6
   * - clock judge: insertion SS / FF, skew SS / FF (ps)
     - 300.7 / 198.2, 41.0 / 33.7
     - 300.7 / 198.2, 41.0 / 33.7
   * - hold buffers, SLVT share
     - 2.09%, 20.1%
     - 2.09%, 20.1%
   * - static drop, VDD / VSS; power at TT
     - 1.39% / 1.32%; 114.1 mW
     - 1.39% / 1.32%; 114.1 mW
   * - DRC, router markers
     - 0, 0 (default draw of 116 windows)
     - 0, 0; DRC 0 on each of 22 draws, 370 of 576 windows
   * - wire length (um)
     - 728,328
     - 728,336
   * - die area (um2); placed cells, cell area (um2)
     - 53,416.5; 115,105, 16,325.5
     - 53,416.5; 115,105, 16,325.5
   * - ECO: cells added, removed, resized, moved; nets changed
     - none
     - 0, 0, 0, 0; 83
   * - bench: cycles a block, latency
     - 68, 108
     - 68, 108

Open at the release
-------------------

- Sign-off's DRC has covered 370 of the 576 windows over 22 draws, and 63
  windows of the L were never drawn.
- Survivor 96 stays a survivor of sign-off's mutant draw. Only the separate
  gate bench catches it, and that bench was not run on a netlist.
- The pipe must excuse its placement checks for reconstruction inside the
  abstract's bounding square; that was not tried with a placer. The pin
  trial routes a stand-in of buffers, not reconstruction.
- The hand-off SDC counts output delays from the reference register's late
  arrival for ``-max`` and early arrival for ``-min``, which is optimistic
  for the pipe's outputs by up to 34.5 ps at SS (``clk``). The Liberty check
  follows the flat timing there, so it does not see this.
- The resets' arcs to the valid outputs are left out of the Liberty check.
- The router's own check counts the pins' touch of the notch keep-out as 166
  markers; sign-off's does not.
- The repair margins were fitted on one layout (``closure.rst``), and the
  equivalence reference still lists x sources that the proofs do not depend
  on.
