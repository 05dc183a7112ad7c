Closure under the locked limits
===============================

This pass closed the design against the locked limits, with the die-area goal
of the frozen outline, and left the records that chip integration reads: the
worst path of each class, the flow's parasitics against sign-off's, and the
hand-off views. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a
clean checkout of ``34a81da``, with the locked limits beside it, from
17:39 to 19:05. It rebuilt every stage to the GDS and the hand-off views, and
sign-off gave **SIGNOFF PASS** (29 checks passed, among them ``lock``,
``goals`` and ``rebuilt``; not applicable: frozen, antenna, levels, faults,
and record, whose figures this run wrote). Every own check passed:

::

    SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: every part passed

What changed since the run of record
------------------------------------

- The flow's wire values are fitted to sign-off's extraction, and the repair
  margins are set from what remains (13 ps hold, 8 ps setup;
  ``correlation.rst``).
- The rate crossbar pads its lane inputs to the index range, so that
  synthesis no longer warns of reads past the end (SV-276) for any LANES from
  3 to 5. The LANES 3 netlist is unchanged byte for byte.
- The bench sweeps a reset over every cycle of a ring operation and tests the
  first access after each reset (``crossing_core``, ``crossing_ring``,
  ``crossing_both``). Bench time rose from 7.6 s to 29.2 s of simulation, and
  sign-off's gate-level runs from 33 to 50 minutes.
- The ``[[retimed]]`` entry keeps the corner stage with a reason that a run
  supports (``retimed.rst``).
- ``make signoff`` builds the hand-off views first and runs the abstract and
  Liberty checks and the path classes after sign-off.

Figures
-------

Sign-off, 5% OCV, 30 ps setup and 8 ps hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of record (``b846fc3``)
     - This run (``34a81da``)
   * - setup WNS, func SS / TT / FF (ps)
     - +11.8 / +132.6 / +182.4
     - +16.9 / +136.1 / +189.1
   * - setup WNS, shift SS / TT / FF (ps)
     - +667.2 / +775.3 / +832.7
     - +643.3 / +759.0 / +821.8
   * - hold WNS, SS / TT / FF, both modes (ps)
     - +24.3 / +13.8 / +5.5
     - +26.0 / +18.0 / +10.2
   * - TNS, every mode and corner
     - 0
     - 0
   * - skew, sign-off (ps)
     - 28.5
     - 30.6
   * - clock judge: insertion SS / FF, skew SS / FF (ps)
     - 295.9 / 194.8, 35.9 / 32.2
     - 300.7 / 198.2, 41.0 / 33.7
   * - hold buffers, SLVT share
     - 1.67%, 13.6%
     - 2.09%, 20.1%
   * - static drop, VDD / VSS
     - 1.39% / 1.32%
     - 1.39% / 1.32%
   * - power, workload at TT (mW)
     - 114.0
     - 114.1
   * - placed cells, cell area (um2)
     - 114,309, 16,262.8
     - 115,105, 16,325.5
   * - wire length (um)
     - 717,139
     - 728,328
   * - DRC, router markers
     - 0, 0
     - 0, 0 (148,856 stock markers not judged; the deck ran on 116 of the
       die's 576 windows, sign-off's default draw)
   * - die area (goal at most 53,416.5 um2)
     - 53,416.5
     - 53,416.5

The worst setup path is now in the lambda-rate products (+16.9 ps at SS),
and the worst hold path is a scan link at FF (``scan_in`` into an ``SI`` pin,
+10.2 ps). The margins cost 861 more hold buffers and SLVT for 6.5% more of
the cells.

Worst paths by class
--------------------

``make path-classes`` timed the final netlist with sign-off's SPEF, derates
and constraints, one corner a session, and agrees with sign-off's reports at
every class's endpoint where the class holds the endpoint's own worst path.
The whole report of this run, with each class's worst path, the hold buffers
by class and the clock paths to the latest and earliest sink, is
``path_classes_closure.rst``. Cells count the data path, and the wire share
is the nets' delay over the path's delay, so a long wire's load shows as cell
delay.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, SS (ps)
     - Cells
     - Wire share
     - Hold, FF (ps)
     - Cells
     - Wire share
   * - Rate-bank read into the trellis input flops
     - +21.3
     - 21
     - 1%
     - +183.1
     - 2
     - 1%
   * - Bank address and grant into the rate banks
     - +117.1
     - 22
     - 1%
     - +16.4
     - 5
     - 1%
   * - Lambda-rate products and squares
     - +16.9
     - 33
     - 1%
     - +12.7
     - 2
     - 0%
   * - Trellis add, compare and select
     - +26.3
     - 35
     - 1%
     - +17.2
     - 2
     - 1%
   * - Corner-stage broadcast to the far lanes
     - +110.0
     - 16
     - 5%
     - +13.6
     - 2
     - 1%
   * - Kernel
     - +19.5
     - 24
     - 0%
     - +14.4
     - 2
     - 1%
   * - Residual ports
     - +81.3
     - 7
     - 18%
     - +18.7
     - 3
     - 6%
   * - Decision ports
     - +38.7
     - 5
     - 22%
     - +39.3
     - 3
     - 1%
   * - Level ports
     - +43.1
     - 6
     - 17%
     - +31.4
     - 3
     - 13%
   * - Coefficient ports
     - +131.2
     - 7
     - 8%
     - +21.4
     - 5
     - 0%
   * - Ring ports
     - +5,228.3
     - 10
     - 3%
     - +18.8
     - 2
     - 19%
   * - Flop to macro
     - +56.0
     - 24
     - 1%
     - +13.7
     - 3
     - 13%
   * - Macro to flop or macro
     - +21.3
     - 21
     - 1%
     - +183.1
     - 2
     - 1%
   * - Scan chain links (``SI`` pins)
     - +295.1
     - 3
     - 10%
     - +10.2
     - 2
     - 0%

The port classes' worst setup paths start at ``rst_n`` and pass the reset
AND into the handshake outputs. What we would change first where a class
needed margin is in ``path_classes.rst`` (written on the run of record, whose
classes are the same). For the two tightest classes: the products' 19-bit
squares would be split into low and high halves, as the rate products
already are, and in the rate read the ``extra_q - extra_step`` addition would
move into the product stage.

The lambda-rate products' worst path, from sign-off's report (ns)::

    Startpoint: gen_lane[2].u_lane.u_trellis.rate_slot$_DFF_P_
    Endpoint: gen_lane[2].u_lane.u_trellis.prod_rate_q_high[25]$_DFF_P_
    slack (MET)   0.0169

Hold buffers and insertion
--------------------------

Of 4,164 hold buffers, 2,061 sit on scan links, 1,058 on flop-to-macro
paths, 397 on bank address and grant, 175 on residual ports and 400 on other
flop-to-flop paths; the rest are single figures per class. The insertion at
SS (300.7 ps to the ``rclk`` pin of lane 2's transpose buffer) is 252.8 ps of
cells and 47.9 ps of wire over seven levels after the port: the trunk and
its first two buffers, then the far leg's BUFx12 stages to the lane. The
earliest sink is at 258.8 ps, so the levels set the insertion, not the wire.

Flow against sign-off
---------------------

``correlation.rst`` gives the method and the tables. The closure layout
equals trial ``rc2`` there (the same final DEF), so its after-figures are
this run's.

.. list-table:: Global-route estimate over sign-off's extraction, summed over each net class
   :header-rows: 1

   * - Net class
     - C before
     - C after
     - R before
     - R after
   * - clock
     - 1.284
     - 1.138
     - 1.101
     - 1.025
   * - data
     - 1.125
     - 0.992
     - 1.038
     - 0.969
   * - hold-repaired
     - 1.106
     - 1.007
     - 1.081
     - 1.011

.. list-table:: Worst slack (ps), the flow's global-route estimate against sign-off
   :header-rows: 1

   * - Figure
     - Flow, before
     - Sign-off, before
     - Flow, after
     - Sign-off, after
   * - setup SS
     - 7.7
     - 11.8
     - 17.6
     - 16.9
   * - hold FF
     - 10.2
     - 5.5
     - 12.9
     - 10.2
   * - hold SS
     - 27.9
     - 24.3
     - 32.5
     - 26.0

The estimated clock insertion was already within a few ps of the
extraction. The 40 ps seen before came from the make targets' own clock
reports on placement estimates, and the clock judge reads sign-off's SPEF.

Reads past the end of an array
------------------------------

Synthesis warned (SV-276) that the rate crossbar's round-robin lane index
can read past the end of ``rate_addr`` and ``rate_req``. Each LANES value
from 3 to 5 was synthesized from a scratch copy of the RTL:

.. list-table::
   :header-rows: 1

   * - LANES
     - Lanes of copy A / B
     - Before
     - After
   * - 3
     - 2 / 1
     - SV-276 at the reads of ``rate_addr`` (``[7:0]``) and ``rate_req``
       (``[0:0]``), from the one-lane copy
     - none
   * - 4
     - 2 / 2
     - none
     - none
   * - 5
     - 3 / 2
     - SV-276 at the same reads (``[23:0]``, ``[2:0]``), from the three-lane
       copy
     - none

No warning was real. The index is one bit wide for one lane and two bits for
three, and from every value of ``rr_first`` and every step of the visit it
stays below the number of lanes. A scratch formal run, not kept as a project
check, proved for one to three lanes that the index stays in range from any state and that ``rr_first``
stays in range from reset, and failed with the bound spoiled by one. The lane
inputs are now padded to the index range, the padded entries reading as idle
lanes. The LANES 3 and 4 netlists are unchanged byte for byte, and LANES 5
gains 803 cells (0.5%).

The context stage gave no synthesis warning for any LANES value. The
equivalence reference lists its reciprocal select
(``cs_step[64*mag_slot + ... +: 16]``) as an x source, but the select's top
bit is 127 of ``[127:0]`` for every input. A rewrite as a select by
comparison removed that line, at 403 more cells and a new synthesis critical
path, and was not taken. With x sources treated as free, the equivalence
check still proved the synthesized netlist equal to the RTL.

Not checked, and open
---------------------

- The hold at FF, +10.2 ps, rests on margins fitted on one layout. Single
  endpoints of the trial read up to 18 ps of setup optimism at global route.
- The Liberty models hold no derate. With sign-off's derates, the models and
  flat timing differ by up to 38.8 ps, which the top must allow for.
- The abstract obstructs the notch on every layer, and the coefficient pins
  face it (``doc/integration.rst``).
- The equivalence reference still lists x sources in ``rdoq`` and in the
  context stage's reciprocal select (``tools/README.rst``).
- Why the rtl check cannot pair the far lanes' kernel registers without the
  ``[[retimed]]`` entry was not found.
