Release 1.6
===========

Release 1.6 repairs one fault of the ring node in both configurations and
lays both out again in their frozen outlines with their pin edges and order.
The fault and its test are row F6 of the design review.

Fault
-----

A read frame to the node carries back the result of the node's last
completed read, from the node's shadow copy. Release 1.5's node held back the
completion of a read while any read frame's payload passed it, so that the
shadow stayed intact. In steady traffic at a spacing of 8 ring cycles a read
completes about 6 ring cycles after its header, before the next frame, and
the hold costs nothing. After a core reset in which a write and a read had
waited, the two are performed first, so an operation was still outstanding
when the next read frame arrived. The read that this frame took was issued
only after the frame's payload had passed, and its acknowledge came back
inside the payload of the next frame at a spacing of 8 or 9. It was held
again, and completed with a later read already taken, which keeps the result
marked invalid. The backlog of one operation never drained, and every read
frame came back done with status 0, no valid result, for as long as the
traffic kept that spacing.

Mend
----

A frame holds back a completing read only while it sends a valid result
from the shadow. A valid result means that no read was outstanding at the
frame's header (a read that is taken clears the flag, and a read that
completes sets it only if no later read was taken), so the frame's own read
is the only one that can wait, for at most the five payload beats. A frame
without a valid result sends zeros and holds nothing. The mend adds one term
to the hold (``returning`` in ``rtl/rdoq_ring.sv``) and no flop.

A first mend copied the shadow into registers of the frame at its header and sent the payload from that copy,
with no hold at all. It passed the same test, but added 74 flops on
``ring_clk``, and the scan stitch of both configurations stopped after
global placement: ``scan_stitch: chain 0 would hold 346 flops (1 to 300
allowed)``. Chain 0 is the only chain on ``ring_clk`` (interface note,
Ports), and a second ring chain would change the scan interface. The
one-term mend leaves the chains as they were.

Test
----

``reset_reads`` (seed 6 run, after ``crossing_core``) follows the fault's
case: ``rst_n`` falls at ring edge 0 at 0.3 of the ring cycle (0.7 for odd
points) and stays low for 81 ring cycles; a write of a step word is taken at
edge 6 and a read of the same word at edge 14, and the test fails unless
both come back done. Six read frames of random kinds and addresses then
follow at a spacing of 8 or 9 ring cycles, the first sent 0 to 12 ring
cycles after the rise (its header sampled at the next edge), with and
without a ring reset of 5 ring cycles inside the core reset: 52 points. Each
read frame that comes back done must carry the result of the read taken
before it (the first, the read taken in the reset); one that comes 12 or
more ring cycles after the rise must come back done and carry a valid
result, the bound that the interface note's Resets row now gives. The ring
host's own check, which allowed an empty result for 24 ring cycles after a
core reset, allows it for 12.

On release 1.5's RTL (``d0dfb3e`` with the test) the test fails 8 of its
52 points in both configurations, those whose first read frame comes 4 or 5
ring cycles after the rise, at both spacings, with and without the ring
reset. In each, every read frame from 12 ring cycles after the rise came
back done with no valid result. Sign-off's bench (``signoff run
signoff/NAME.toml --only bench``) fails the seed 6 run in both, on the
bench's limit of 25 errors, with the first at:

.. code-block:: text

    ERROR: first read 4 ring cycles after rst_n rises, spacing 8: read frame 12 ring cycles
    after the rise carried no valid result; the read of kind 3 addr 03 was taken before it
    BENCH FAIL: too many errors

The point count comes from the four-state simulator with the error limit
raised for the probe (``reset_reads: 52 points ..., 8 failed``), where the
rest of the seed 6 run passed. On release 1.6's RTL the test passes all 52
points in both configurations; the latest read frame without a result came
7 ring cycles after the rise. A probe that swept the pin edges over ten
phases of the ring cycle (520 points a configuration) found the same
latest point, 7, and no failure with the bound at 8; the interface note
gives 12, which leaves a ring cycle for each of the crossings that a late
synchronizer could add. Every run of the bench passes in the four-state
simulator in both configurations, and sign-off's function checks
(``--only lock,design,bench,coverage,mutants``) pass in both with the
survivors of release 1.5 (rdoq 5, 96, 102; rdoq4 7, 16, 106, with 97
caught only by the gate bench): 29 of 30 and 28 of 30 mutants, control 18
of 20 in both by the design's own bench, and 99.0% of lines and 98.3% of
branches covered in both. Sign-off's bench took 42 s in all for rdoq and 51 s for
rdoq4 on a loaded machine, over its advice of 40 s, a note.

Layout of rdoq
--------------

rdoq's first build at ``THREADS=8`` on the mended RTL (``917ebbb``) routed
without overflow and with no marker. Sign-off's figure checks on it
(``signoff run signoff/rdoq.toml --only
bench,size,placement,routing,power,slack,exceptions,constrained --record``)
passed with setup +18.7 ps at SS and hold +6.2 ps at FF, and their figures
were committed with both configurations' views at ``2e6a047``. The first
release runs started from clean checkouts of that commit. rdoq's failed
sign-off's electrical check, which the figure checks had left out:

.. code-block:: text

    FAIL  electrical   12 of 13 items passed, 1611 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

Global placement puts a buffer behind each input port but the clocks, and
in this netlist it left ``ring_rst_n`` bare, on an inverter into the two
ring reset synchronizers and an AND gate of the scan-mode bypass (the
placed netlist before and after the port buffering shows the same two
loads); why it left that port out was not found. rdoq's placement stage
now puts a buffer behind each input port that reaches a cell other than a
buffer, then keeps the input port nets as buffered as rdoq4 does
(``flow/port_buffers.tcl``, ``flow/port_nets.tcl``, named in
``flow/rdoq.mk``). In the rebuilt layout it buffered nine ports:
``ring_rst_n``, ``rst_n``, ``res_tx_size`` and six bits of
``res_tx_type``, whose loads after global placement included cells other
than buffers. The route ended without overflow and with no marker, and
the figure checks, now with ``electrical``, passed and were recorded at
``e26c13a``:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 645 s
    PASS  slack        36 of 36 items passed, 647 s
    figures: ... synth_cells=1.0476e+05 die_area_um2=53416 core_area_um2=53229 cell_area_um2=16464
    wire_length_um=7.546e+05 power_mw=53.672 period_ns=1 setup_slack_ns=0.024929
    hold_slack_ns=0.008886 timed_endpoints=80210 exceptions=27 excepted_endpoints=2670

Its wire length is 6.4% above release 1.5's, more than the 2% that the
record check allows, and its endpoint counts moved, so the figures had to be
recorded before the release runs. The worst setup path is a
trellis product (``rate_error_q`` to ``prod_square_q`` in lane 2, +24.9 ps at
SS), with the ``rst_n`` to ``dec_valid`` bound at +33.3 ps beside it, and the
worst hold path a scan input at FF (``cs_lambda`` to ``slot_lambda``'s scan
input, +8.9 ps).

Layout of rdoq4
---------------

The first build on the mended RTL ended its global route with three gcell
edges over their adjusted capacity by one track each, all with free tracks
and all at the L's inner corner: on M2 at (130.0, 119.7) um in the south
leg, and on M5 and M7 at (126.5 to 127.7, 127.7) um beside the notch's west
edge. The nets there join lane 2's and lane 3's context registers
(``gen_desc[*].step``) in the west leg, next to the corner, to their loads
in the south leg, and they pass the corner on the vertical layers beside the
first coefficient pins of both notch edges. The cells within 12 um of the
corner covered 62% of the area in the 10 by 18 um box west of it and below
its level, and 69% in the 12 by 12 um box above it, against 44.5% over the
core. Three further builds ran side by side:

.. list-table::
   :header-rows: 1

   * - Build
     - First routes' overflow (tracks)
     - Edges left
   * - mended RTL, release 1.5's settings
     - 17,860
     - 3, at the inner corner (M2, M5, M7)
   * - cells within 12 um of the corner padded by two sites a side in
       detailed placement
     - 19,828
     - 3, at the inner corner
   * - placement blockages at 45% within 12 um of the corner
     - not routed
     - detailed placement failed its check: the blockages covered tap cells
   * - M5 keeps a tenth of its tracks in reserve, not a quarter
     - 17,065
     - 0

The corner's edges stayed over with fewer cells around them, so the cells'
pins there do not set the limit; the vertical traffic past the corner does.
M5, like M6 and M7, carries no pin access of the cells (their pins are on
M1, the macros' on M4), and the shared settings already keep M6's reserve at
none and M7's at a tenth. rdoq4 now keeps a tenth of M5 (``flow/rdoq4_route.mk``
and ``flow/rdoq4_global_route.tcl``, which the route stage hashes), and the
route ended without overflow and with no marker. The padding and the
blockages were trials and are not in the tree. rdoq's route is unchanged.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 1834 s
    figures: ... synth_cells=1.3612e+05 die_area_um2=65516 core_area_um2=65308 cell_area_um2=21065
    wire_length_um=9.9334e+05 power_mw=62.323 period_ns=1 setup_slack_ns=0.027327
    hold_slack_ns=0.011078 timed_endpoints=1.0275e+05 exceptions=27 excepted_endpoints=3192

The worst setup path is a trellis cost (``prod_rate_q_low`` to ``cost_q``,
+27.3 ps at SS), and the worst hold path the ``res_lambda[12]`` input into
the front end's port register at FF (+11.1 ps).

.. image:: release_1.6_rdoq4.png

Release runs
------------

The first release runs, from clean clones of ``2e6a047``, are described
under `Layout of rdoq`_: rdoq's failed ``electrical`` and was stopped, and
rdoq4's, started in the same process group, was stopped with it after 16 of
its checks had passed and its layout had been rebuilt byte for byte.

The release runs of record, from clean clones of ``e26c13a``, each with an
empty build folder and the locked files in place (``signoff lock``: ``LOCK
PASS``), ran side by side at eight threads each and three sign-off jobs
each. Each rebuilt the netlists, DEFs and GDS of the project's own builds
byte for byte (SHA-256, first twelve digits; the GDS compared without its
date records):

.. list-table::
   :header-rows: 1

   * - Result
     - rdoq
     - rdoq4
   * - Synthesized netlist
     - ``dfc7a0feb431``
     - ``622993f953a6``
   * - Placed DEF
     - ``f8c66f85fac6``
     - ``454324939774``
   * - Final DEF
     - ``545148c9319c``
     - ``24ad3b504031``
   * - Final netlist
     - ``7ac93f8ebb82``
     - ``9794139632b0``
   * - GDS without dates
     - ``c6638d04faa2``
     - ``c8973472b2c2``

rdoq's took 137 minutes:

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  mutants      2 of 2 items passed, 5179 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdoq: 30 passed; not applicable: frozen, antenna, levels, faults
    ...
    scan_shift_sim: 64 of 64 chains pass
    PASS pin trial: 99 nets routed without overflow, markers or opens
    PASS handoff-liberty-check FF: 778 port slacks and 8 reset arcs within 0.5 ps
    PASS: the formatter refused all three spoiled results
    make signoff: every part passed

Its other results, which the tables of the README give: mutants 29 of 30,
control 18 of 20 (survivors 5, 96, 102); coverage 99.0% of lines and 98.3%
of branches; drop 0.80% of VDD and 1.02% of VSS; DRC 0 markers beyond a
stock block's in the 116 windows of the default draw; sign-off's skew 31.4
ps; the clock judge 296.2 / 192.5 ps of insertion and 31.4 / 27.4 ps of
skew at SS / FF, port registers within 14.0 ps of the mean, hold buffers
2.23% of the cell area and SLVT 18.1% of the cells (13.8% in release 1.5).
The sign-off bench took 44 s in all, over its advice of 40 s.

rdoq4's took 183 minutes:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 6979 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdoq4: 30 passed; not applicable: frozen, antenna, levels, faults
    ...
    scan_shift_sim: 80 of 80 chains pass
    PASS pin trial: 99 nets routed without overflow, markers or opens
    FAIL handoff-liberty-check SS: 1 port slacks and 0 reset arcs differ by more than the tolerance
      rst_n max: model 930.08 ps, flat 928.99 ps
    FAIL: the check failed for another reason
    make signoff: failed: handoff-liberty-check handoff-liberty-selftest

Sign-off passed, and every own part but the hand-off Liberty check and its
self-test. At SS, ``rst_n``'s setup slack through rdoq4's models is 930.08
ps against 928.99 ps flat, 1.09 ps kinder, over the check's 0.5 ps; every
other port slack and the 8 reset arcs at SS were within 0.5 ps. The check
stopped there, so TT and FF, which ran beside it, gave no verdict. The
self-test spoils ``coef_last`` by 50 ps and expects that alone to fail, so
it failed too. Release 1.5's rdoq4 layout passed the same check at all
three corners. The cause was not found in this session, the models were
not changed, and the failure stays open.

Its other results: mutants 28 of 30, control 18 of 20 (survivors 7, 16,
97, 106; 97 is caught by the gate bench); coverage 99.0% of lines and 98.3%
of branches; drop 0.87% of VDD and 0.89% of VSS; DRC 0 markers beyond a
stock block's in the 136 windows of the default draw; sign-off's skew 39.6
ps; the clock judge 335.5 / 225.7 ps of insertion and 41.9 / 33.4 ps of
skew at SS / FF, port registers within 18.0 ps of the mean, hold buffers
3.77% of the cell area and SLVT 15.4% of the cells; the reset bound
``rst_n`` to ``dec_valid`` +201.1 ps at SS. Its sign-off bench took 56 s in
all, over the advice of 40 s.

``make power-report`` on the figure-check runs: rdoq's standard cells draw
8.15 mW at TT (limit 9.87 mW) and leak 4.53 mW at SS (release 1.1's 4.60
mW is the bar; release 1.5's layout leaked 4.16 mW, with 13.8% SLVT cells
against 18.1% now), and rdoq4's 10.03 mW at TT and 5.21 mW at SS. ``make
pipe-power`` over the sustained-rate window: 105.8 mW at TT for rdoq and
130.1 mW for rdoq4, with a drop of 1.16% / 1.17% and 1.16% / 1.16%.

Not run for release 1.6: further DRC draws of the new layouts and the
parasitic correlation (``make rc-compare``). The hold margins are release
1.4's, which its correlation set; the new layouts met hold at FF with 8.9 ps
(rdoq) and 11.1 ps (rdoq4) on sign-off's extraction.
