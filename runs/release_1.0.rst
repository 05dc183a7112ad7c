Release 1.0
===========

Release 1.0 is commit ``875840e``. From a clean checkout of it, with the
locked limits beside it, ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
ran from 19:14 to 20:41. It rebuilt every stage to the GDS and the hand-off
views (``make handoff``), and then ran the whole sign-off with ``--release``
(``signoff run signoff/rdoq.toml -j 4 --out build/signoff/rdoq --release``),
which passed with nothing pending. The ``record`` check compared its figures
with those of the closure run in ``runs/signoff.csv`` (17 of 17 within 2%),
and ``rebuilt`` found the committed views equal to the ones just built. Every
own check of ``make signoff`` passed after it.

The layout is the closure run's: the final DEF, the figures and the views
are the same, so the figures of ``closure.rst`` hold for this release.

Verdict lines
-------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  crossings    6 of 6 items passed, 271 s
    PASS  lvs          7 of 7 items passed, 282 s
    PASS  equiv        6 of 6 items passed, 921 s
    PASS  bench        16 of 16 items passed, 933 s
    PASS  parasitics   3 of 3 items passed, 1249 s
    PASS  electrical   13 of 13 items passed, 1249 s
    PASS  slack        36 of 36 items passed, 1253 s
    PASS  corners      11 of 11 items passed, 1254 s
    PASS  power        4 of 4 items passed, 1338 s
    PASS  coverage     3 of 3 items passed, 1352 s
    PASS  macros       15 of 15 items passed, 1474 s
    PASS  routing      6 of 6 items passed, 1634 s
    PASS  ir           2 of 2 items passed, 1664 s
    PASS  rtl          7 of 7 items passed, 2068 s
    PASS  clocks       16 of 16 items passed, 2265 s
    PASS  constrained  19 of 19 items passed, 2265 s
    PASS  exceptions   3 of 3 items passed, 2265 s
    PASS  sdc          21 of 21 items passed, 2266 s
    PASS  gatesim      24 of 24 items passed, 3066 s
    PASS  drc          3 of 3 items passed, 3461 s
    PASS  mutants      2 of 2 items passed, 3573 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rdoq: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff: every part passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - setup WNS, func SS / TT / FF (ps)
     - +16.9 / +136.1 / +189.1
   * - setup WNS, shift SS / TT / FF (ps)
     - +643.3 / +759.0 / +821.8
   * - hold WNS, SS / TT / FF, both modes (ps)
     - +26.0 / +18.0 / +10.2
   * - TNS, every mode and corner
     - 0
   * - skew, sign-off (ps)
     - 30.6
   * - clock judge: insertion SS / FF, skew SS / FF (ps)
     - 300.7 / 198.2, 41.0 / 33.7
   * - static drop, VDD / VSS
     - 1.39% / 1.32%
   * - power, workload at TT (mW)
     - 114.1
   * - DRC, router markers
     - 0, 0 (DRC on 116 of the die's 576 windows, sign-off's default draw;
       release 1.1 checks the same layout with further draws)
   * - die area (um2)
     - 53,416.5
   * - placed cells, cell area (um2)
     - 115,105, 16,325.5
   * - bench: cycles a block, latency
     - 68, 108

Hand-off views
--------------

``make handoff`` wrote them into ``build/rdoq/handoff``. The abstract, the
Liberty models and the macro clock table are the committed copies in
``views/``. The database (254.5 MB), DEF (152.7 MB), GDS (164.9 MB), netlist
(14.9 MB), SPEF (207.4 MB a corner) and SDC (0.2 MB a mode) are built only.

Open at the release
-------------------

The open points of ``closure.rst`` stand. The coefficient pins face the
notch, which the abstract obstructs on every layer. The Liberty models hold
no derate. The repair margins were fitted on one layout.
