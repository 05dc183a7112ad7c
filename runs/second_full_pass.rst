Second full pass: grid DRC, overflow and make signoff
=====================================================

This pass took the first full pass's open items (``first_full_pass.rst``) to a
``make signoff`` from a clean checkout. Trial layouts were built in folders of
their own from the committed synthesis netlist (103,831 cells, RTL unchanged
since ``36755dd``); each row below names what changed and what it gave.

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Global route
     - Router markers
     - Finding
   * - bank gap (first pass's end)
     - stacked banks two M4 pitches apart
     - 13 edges over (10 on M3, 2 on M6, 1 on M2)
     - not routed
     - the M3 edges had a capacity of one track, each under an M9 strap,
       whose rail stacks (five cut columns, 0.48 um pads on M3, M5, M7) block
       the vertical layers under it; the straps stand 3.76 um apart
   * - three columns
     - rail and macro stacks of at most three cut columns; M8 straps centred
       between rails; M2 end caps as separate M2 wires
     - 3 edges over, all M6, over the lane-1 transpose macro and at the edge
       of a band-B bank
     - not routed
     - M3 capacity rose from 838,248 to 983,380 tracks and its overflow went;
       M6 is the only horizontal layer over macros, and the macros' via stacks
       take part of it
   * - minimum-width macro stacks
     - as above, with ``-min_width_layers {M5 M6 M7}`` on the macro stacks
     - 11 edges over
     - not routed
     - worse; dropped
   * - M6 without reserve
     - three columns, M6 routing reserve 0 (M7 keeps 10%)
     - no overflow
     - 4 (M4 spacing at the seams of stacked lane macros, 32 nm apart)
     - the flow's DRC deck, run as a probe on 10 um windows cut from the GDS,
       still found M5.W.3 at the macros' stacks, which had kept five columns
   * - lane gap
     - lane macros stacked two M4 pitches apart like the banks; macro stacks
       three columns
     - no overflow
     - 0
     - the probe found none of M5.W.3, M8.S.1 or V1.S.3 in eight windows
       (core, macros, bank edges)

The probe (KLayout with the flow's deck on clipped windows, markers near a
window's edge left out) was a development aid only, not a check of the
project, and is not committed.

Causes of the grid's DRC faults, as read in the GDS of the first pass:

- M5.W.3: five V4 cuts at a pitch of 0.114 um span 0.48 um, and that is the
  M5 pad's width, an even multiple of the M5 minimum width, which the rule
  forbids. Three cuts span 0.252 um.
- M8.S.1: the generator's strap offset is the strap's centre line, not its
  lower edge, so each M8 strap stood 40 nm below the midpoint between two
  rails and 35 nm from the rail stacks' M8 pads (40 nm needed).
- V1.S.3: the stacks' M2 pads ended 5 nm past their last V1 cut, which the
  rule counts as no end cap, and the router, which does not know the rule,
  put signal vias on the next M2 track 29 nm from those cuts.

First make signoff from a clean checkout (``979e92e``)
------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone, 50 minutes
in all. The flow reached the GDS; the shift simulation passed all 64 chains of
the final netlist and the four-state runs passed. The sign-off verdict:

.. code-block:: text

    FAIL  slack    34 of 36 items passed
          fail hold/func/FF: -0.000875 ns (at least 0), res_qidx[4] to u_front.in_qidx[4]$_DFF_P_/D;
               1 of 31863 endpoints miss, by 0.000875 ns in all
          fail hold/shift/FF: -0.000875 ns ... (the same path)
    FAIL  routing  5 of 7 items passed
          fail rules/Lef58EolKeepOut/M2: 414 ... VDD and _001999_ at 85.699 98.001 um, ...
    FAIL  drc      3 of 6 items passed
          fail pending/rule/M5.W.3: nothing fails under the pending row ...: remove the row
          (and the same for M8.S.1 and V1.S.3)
    SIGNOFF FAIL rdoq (not signed off): 24 passed; failed: routing, drc, slack

The three DRC rules were gone (``drc_violations`` 0 on the 116 of the die's
576 windows that the deck ran on; 146,961 markers of rules that stock blocks
also break, not judged). Two of the project's own checks
failed for faults of their own: the clock judge's self-test expected two
findings from one spoiled report, and the floorplan rules could not list a
routed wire's shapes from the database in a script. The clock judge itself
passed every target (insertion 299.1 ps SS, skew 28.4 ps SS and 25.0 ps FF).

Fixes that followed:

- The end caps were separate M2 wires. The routing check reads such a wire
  with an end extension of half its width (its markers sit midway between the
  pad's end plus 9 nm and the signal wire), so each rail via is now replaced
  by a copy of itself whose own M2 reaches 15 nm past the last cut.
- Hold repair works to a 10 ps margin (was 5): sign-off's extraction read the
  input path ``res_qidx[4]`` at FF 0.9 ps short where the flow held 5 ps.
- The clock judge's self-test spoils two copies; the floorplan rules read the
  routed wires from the DEF's NETS section, with a self-test that adds an M8
  wire in the notch and must see both rules fail.

A trial sign-off of the fixed flow's layout (``--only routing,slack``,
``build/signoff/dev1``) found no routing marker, setup +11.8 ps and hold
+5.5 ps.

make signoff from a clean checkout (``b846fc3``), the run of record
--------------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone, about two
hours in all with the whole sign-off run; ``make signoff: every part passed``.

.. code-block:: text

    scan_shift_sim: 64 of 64 chains pass
    PASS four-state (12 runs)
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS rdoq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS clock judge, every target at SS and FF; PASS its self-test
    PASS floorplan rules on the final DEF (15 rules); PASS their self-test

``lock`` is N/A because the clone has no locked limits beside it. Figures (sign-off, SS 0.63 V 100 C, 5% OCV):

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - setup WNS (ps)
     - +11.8
     - +132.6
     - +182.4
     - +667.2
     - +775.3
     - +832.7
   * - hold WNS (ps)
     - +24.3
     - +13.8
     - +5.5
     - +24.3
     - +13.8
     - +5.5

TNS is 0 in every mode and corner (no endpoint misses). Clock skew 28.5 ps
(sign-off); by the clock judge on sign-off's parasitics: insertion 295.9 ps
SS and 194.8 ps FF, skew 35.9 ps SS and 32.2 ps FF over 15,082 flops and 23
macro clock pins, port registers within 12.3 ps of the mean; hold buffers
3,303 cells, 1.67% of cell area; SLVT 13.6% of cells. Static drop 1.39% VDD,
1.32% VSS at 114.0 mW. DRC 0 beyond stock markers (147,153 of rules that
stock blocks break, not judged; the deck ran on 116 of 576 windows, as
sign-off samples a die of this size). Router markers 0. Die 231.12 um square,
53,416.5 um2; 114,309 placed cells, 16,262.8 um2.
