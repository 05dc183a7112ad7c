Power baseline of release 1.1
=============================

Release 1.1 (commit ``51abc03``) signed off at 114.07 mW at TT with the
workload's activity. We split that figure by cell class, by unit and by
clock gate, and timed the same activity at SS, 0.63 V, 100 C. Every figure
below comes from the sign-off folder of the release run (the clean
checkout's ``build/signoff/rdoq``), its released netlist and DEF, and
``make power-report`` on them. Figures are in mW.

The workload is the sign-off bench's: 48 blocks in 24,168 cycles at 1 GHz,
most of it ring table loading at 100 MHz. The decision valid port is set for
0.199% of the run, which is 48 cycles of 24,168. The core is therefore idle
for most of the window, and the power that runs with the clock rather than
with the work dominates.

Where the power goes
--------------------

Largest first:

- **Macros, 103.11 mW (90.4%).** Their Liberty views give 64.11 mW, and
  sign-off adds its locked figures of 39 mW on top (3 mW for each rate bank,
  2 mW for each transpose or coefficient buffer, 1 mW for each scan table).
  Note that ``macro_power_mw`` is 103.1 mW, not 39. The views charge
  1.345 pJ on every edge of a clock pin, enabled or not, and the 23 clock
  pins (one on each rate bank and scan table, ``rclk`` and ``wclk`` on each
  register file) see 2.0e9 edges a second. That is 2.69 mW a pin and
  61.87 mW in all, with 2.19 mW of leakage (128.9 uW a macro) and 0.04 mW of
  output switching. The macros are enabled for 1.5% to 13% of the cycles
  (see the work shares below), so this part follows the models' clock
  energy, not the traffic.
- **Flops, 4.77 mW.** Nearly all of it (4.52 mW) is internal power. The
  2,712 flops without a clock gate (18% of 15,347) take 3.35 mW, and the
  12,635 gated ones take 1.42 mW. The ungated ones sit
  mostly in the row pass (870 flops, 1.05 mW), the context (561, 0.66 mW),
  the front end (278, 0.46 mW), the corner stage (274, 0.43 mW) and the
  quantizer (309, 0.37 mW).
- **Clock tree, 3.51 mW.** Of this, 2.01 mW is the switching of the clock
  wires. The ungated part of the tree (168 buffers from the ports to the
  leaves, the gates and the macros) takes 2.86 mW, and the buffers behind
  the gates take 0.65 mW.
- **Data path, 2.46 mW.** The kernel (0.90 mW) and the trellis (0.71 mW)
  are the largest, and no other unit reaches 0.2 mW.
- **Hold buffers, 0.13 mW, and clock gates, 0.09 mW.**

The standard cells thus take 10.96 mW, and 6.2 mW of it (ungated flops and
the ungated tree) does not depend on whether a unit has work.

Power by class
--------------

From sign-off's power table at TT. The clock tree is every buffer and
inverter on the nets from the clk and ring_clk ports to the register clock
pins, and its switching power is that of the clock wires it drives. Hold
buffers are the repair's ``hold*`` instances. The locked macro figures count
as internal power.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock tree buffers and wire
     - 889
     - 1.448
     - 2.006
     - 0.055
     - 3.509
   * - Clock gates
     - 227
     - 0.085
     - 0.004
     - 0.000
     - 0.089
   * - Flops
     - 15,347
     - 4.516
     - 0.240
     - 0.012
     - 4.768
   * - Hold buffers
     - 4,164
     - 0.102
     - 0.028
     - 0.001
     - 0.131
   * - Data path
     - 94,478
     - 0.796
     - 1.381
     - 0.285
     - 2.462
   * - Standard cells (and 133,227 fill, decap and tap cells without power)
     - 115,105
     - 6.947
     - 3.659
     - 0.353
     - 10.959
   * - Macros, Liberty
     - 17
     - 61.876
     - 0.040
     - 2.191
     - 64.108
   * - Macros, locked figures
     - 17
     - 39.000
     -
     -
     - 39.000
   * - All
     -
     - 107.823
     - 3.699
     - 2.544
     - 114.067

The breakdown sums the table and compares it with ``report.json``. All eight
figures agree to better than 0.0001 mW: internal 68.823, switching 3.699,
leakage 2.544, ``power_mw`` 114.067, ``macro_power_mw`` 103.108, clock
(tree and gates) 3.598, sequential (flops) 4.768 and combinational (the rest
of the standard cells) 2.593.

Power by unit
-------------

Flops and clock gates take their unit from their hierarchical names. Logic
and repair cells have flat names, so each takes the unit of the nearest
register, clock gate or macro input that its output reaches. This is found
by a breadth-first walk backwards from all of them at once, in which the
first unit to reach a cell wins, with scan and scan-enable inputs counted.
The walk placed 97,476 cells. The 617 cells that reach no register (the
logic in front of the output ports, their buffers and the scan-out gates)
take the unit of the nearest register that drives them, and the 23 cells
that neither walk reached go to Other. Other also holds the lanes' own output
registers, the credit return and the reset synchronizers. The clock tree is
not in this table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Flops mW
     - Data path cells
     - Data path mW
     - Hold buffers
     - Hold mW
     - Gates mW
     - Total mW
   * - Transform kernel
     - 3,267
     - 0.550
     - 36,391
     - 0.902
     - 119
     - 0.002
     - 0.002
     - 1.456
   * - Trellis
     - 3,246
     - 0.688
     - 29,031
     - 0.711
     - 681
     - 0.014
     - 0.015
     - 1.428
   * - Row pass
     - 2,112
     - 1.073
     - 6,270
     - 0.162
     - 414
     - 0.003
     - 0.006
     - 1.244
   * - Context
     - 1,443
     - 0.794
     - 7,098
     - 0.173
     - 555
     - 0.006
     - 0.009
     - 0.982
   * - Front end
     - 278
     - 0.461
     - 764
     - 0.099
     - 219
     - 0.071
     - 0.000
     - 0.631
   * - Corner stage
     - 274
     - 0.427
     - 200
     - 0.166
     - 123
     - 0.002
     - 0.000
     - 0.595
   * - Quantizer
     - 1,434
     - 0.384
     - 2,564
     - 0.017
     - 274
     - 0.001
     - 0.005
     - 0.407
   * - Column pass
     - 1,629
     - 0.151
     - 3,236
     - 0.064
     - 132
     - 0.000
     - 0.034
     - 0.248
   * - Configuration
     - 767
     - 0.104
     - 1,156
     - 0.006
     - 75
     - 0.000
     - 0.013
     - 0.123
   * - Transpose and coefficient buffers
     - 0
     - 0.000
     - 2,314
     - 0.075
     - 1,043
     - 0.031
     - 0.000
     - 0.105
   * - Output
     - 364
     - 0.049
     - 3,000
     - 0.052
     - 36
     - 0.000
     - 0.002
     - 0.103
   * - Ring
     - 263
     - 0.020
     - 557
     - 0.012
     - 10
     - 0.000
     - 0.000
     - 0.033
   * - Other
     - 29
     - 0.032
     - 111
     - 0.001
     - 15
     - 0.000
     - 0.000
     - 0.033
   * - Comparator
     - 230
     - 0.021
     - 1,020
     - 0.006
     - 66
     - 0.000
     - 0.001
     - 0.029
   * - Rate crossbar and rate banks
     - 11
     - 0.015
     - 589
     - 0.010
     - 386
     - 0.002
     - 0.000
     - 0.026
   * - Scan tables
     - 0
     - 0.000
     - 177
     - 0.007
     - 16
     - 0.000
     - 0.000
     - 0.007
   * - All units
     - 15,347
     - 4.768
     - 94,478
     - 2.462
     - 4,164
     - 0.131
     - 0.089
     - 7.450

The macros by unit, Liberty part and locked part: transpose and coefficient
buffers 6 macros, 33.078 and 12.000; rate banks 8, 22.565 and 24.000; scan
tables 3, 8.465 and 3.000.

Clock gates
-----------

Gates whose names differ only in an index are summed in one row. The flops
behind a gate are those whose clock pins its GCLK reaches through clock
buffers, and Tree is those buffers. The open share is the GCLK transitions
over the CLK transitions in the activity, averaged over the row's gates.
The twelve rows with the most power are shown. The other 23 patterns hold
98 gates and 4,484 flops and take 0.217 mW in all, and the report lists
them. All 35 rows together take 2.152 mW.

.. list-table::
   :header-rows: 1

   * - Gate (lane index and generate indices as ``*``)
     - Gates
     - Flops behind
     - Open %
     - Gates mW
     - Tree mW
     - Flops mW
     - Total mW
   * - ``u_transform.u_kernel.u_gate``
     - 3
     - 3,267
     - 10.22
     - 0.002
     - 0.176
     - 0.550
     - 0.728
   * - ``u_trellis.u_prod_gate``
     - 3
     - 924
     - 12.71
     - 0.002
     - 0.077
     - 0.173
     - 0.251
   * - ``u_trellis.u_cost_gate``
     - 3
     - 561
     - 12.71
     - 0.002
     - 0.057
     - 0.120
     - 0.178
   * - ``u_trellis.u_rate_gate``
     - 3
     - 411
     - 12.71
     - 0.002
     - 0.049
     - 0.089
     - 0.140
   * - ``u_trellis.u_pick_gate``
     - 3
     - 324
     - 12.71
     - 0.002
     - 0.052
     - 0.070
     - 0.124
   * - ``u_trellis.u_in_gate``
     - 3
     - 228
     - 12.71
     - 0.002
     - 0.028
     - 0.058
     - 0.088
   * - ``u_context.u_prod_gate``
     - 3
     - 237
     - 12.71
     - 0.002
     - 0.029
     - 0.057
     - 0.088
   * - ``u_trellis.u_run_gate``
     - 3
     - 210
     - 12.71
     - 0.002
     - 0.038
     - 0.045
     - 0.085
   * - ``u_transform.u_col_pass.gen_row[*].gen_position[*].u_gate``
     - 96
     - 1,536
     - 0.40
     - 0.034
     - 0.013
     - 0.038
     - 0.085
   * - ``u_context.u_request_gate``
     - 3
     - 150
     - 12.71
     - 0.002
     - 0.022
     - 0.037
     - 0.061
   * - ``u_trellis.u_word_gate``
     - 3
     - 192
     - 12.71
     - 0.002
     - 0.021
     - 0.037
     - 0.059
   * - ``u_context.u_mag_gate``
     - 3
     - 111
     - 12.71
     - 0.002
     - 0.018
     - 0.028
     - 0.048

Every gate of a row opens for the same share, except the trellis energy
gates (12.97% to 13.17%). The 38 configuration gates never open in this
workload, and the ring's two entry gates open for about 21% of the ring
clock's cycles.

Flops without a clock gate
--------------------------

The clock ports reach 2,712 flops through buffers only. The 17 macros' clock
pins are ungated too.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Flops
     - Internal
     - Switching
     - Total
   * - Row pass
     - clk
     - 870
     - 1.048
     - 0.001
     - 1.049
   * - Context
     - clk
     - 561
     - 0.656
     - 0.001
     - 0.657
   * - Front end
     - clk
     - 278
     - 0.404
     - 0.057
     - 0.461
   * - Corner stage
     - clk
     - 274
     - 0.378
     - 0.049
     - 0.427
   * - Quantizer
     - clk
     - 309
     - 0.369
     - 0.000
     - 0.369
   * - Column pass
     - clk
     - 93
     - 0.112
     - 0.001
     - 0.113
   * - Configuration
     - clk
     - 84
     - 0.101
     - 0.000
     - 0.101
   * - Trellis
     - clk
     - 51
     - 0.062
     - 0.000
     - 0.063
   * - Other
     - clk
     - 27
     - 0.032
     - 0.000
     - 0.032
   * - Output
     - clk
     - 23
     - 0.028
     - 0.000
     - 0.028
   * - Comparator
     - clk
     - 16
     - 0.020
     - 0.000
     - 0.020
   * - Ring
     - ring_clk
     - 113
     - 0.015
     - 0.001
     - 0.016
   * - Rate crossbar and rate banks
     - clk
     - 11
     - 0.014
     - 0.000
     - 0.015
   * - Other (reset synchronizer)
     - ring_clk
     - 2
     - 0.000
     - 0.000
     - 0.000
   * - All
     -
     - 2,712
     - 3.239
     - 0.111
     - 3.351

Their leakage is 0.001 mW in all. An ungated flop on clk takes about
1.3 uW at TT, almost all of it internal power, although its output seldom
switches.

Share of cycles at work
-----------------------

Each unit is stood for by one valid, busy or enable signal, and its share is
the signal's static probability, the share of the workload's time in which
it is set. For a unit on clk that is also its share of cycles. Registers are read at their
QN pins (set for 1 - P(QN)), and each register was checked to invert its D
pin's probability. Macro enables are read at their pins. Lane units give the
mean over the three lanes (the range was under 0.3 points, except where
noted).

.. list-table::
   :header-rows: 1

   * - Unit
     - Signal
     - Set when
     - Share %
   * - Front end
     - ``u_front.beat_valid``
     - a residual beat is taken
     - 3.18
   * - Corner stage
     - ``lane_beat_valid[0]``, ``[2]``
     - a beat goes on to a far lane (0 or 2)
     - 3.18
   * - Row pass
     - ``u_row_pass.slot_busy[0]``, ``[1]``
     - a block slot is filling or in the kernel (each slot)
     - 3.48
   * - Transform kernel
     - ``u_kernel.valid0``
     - a vector is in the input stage
     - 6.36
   * - Column pass
     - ``u_col_pass.active``
     - a block's column pass is under way
     - 8.34
   * - Quantizer
     - ``u_quant.writing``
     - a level word is written
     - 3.18
   * - Context
     - ``u_context.walk_active``
     - a block's scan walk is under way
     - 13.13
   * - Trellis
     - ``u_trellis.in_valid``
     - a coefficient enters the trellis
     - 12.71
   * - Scan tables
     - ``u_scan.u_macro.ce_in``
     - the table is enabled
     - 12.98
   * - Transpose and coefficient buffers
     - ``wen_in`` and ``ren_in`` of the register files
     - written, read
     - 5.56 (4.77 to 6.36), 7.68 (2.38 to 12.71)
   * - Rate banks
     - ``u_bank*.u_macro.ce_in``
     - the bank is enabled
     - 5.07 (1.46 to 8.62)
   * - Comparator
     - ``u_compare.dec_valid``
     - a decision record is offered
     - 0.20
   * - Output
     - ``u_output.active``
     - a winning block is being sent
     - 3.77
   * - Ring
     - ``u_ring.busy`` (on ring_clk)
     - a ring frame is held
     - 32.69
   * - Configuration
     - ``u_config.op_pending``
     - a ring operation is held
     - 1.99

SS at 100 C
-----------

``scripts/power_corner.tcl`` reads the released DEF with the LEFs, the
libraries of every Vt at one corner and the macros' views, sign-off's SPEF
of that corner and the functional constraints with ``SIGNOFF_MODE`` set. It
then applies the activity file with ``set_power_activity`` on every pin and
input port. All 470,933 entries matched a pin or port, and no pin of the
design was left without one. The clock ports keep the activity of their
clocks, which the timer does not let a user set. The 15 SS libraries are
0.63 V and 100 C (``PVT_0P63V_100C`` in each header). The macros have only
their typical view (0.7 V, 25 C), so their share is the same at both
corners. Neither figure holds the locked macro figures, which add 39 mW at
either corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Total
     - Internal
     - Switching
     - Leakage
     - Macros
     - Standard cells
   * - SS, 0.63 V, 100 C
     - 75.151
     - 67.705
     - 2.844
     - 4.601
     - 64.068
     - 11.083
   * - TT, 0.7 V, 25 C
     - 75.020
     - 68.819
     - 3.658
     - 2.543
     - 64.068
     - 10.952

Leakage by Vt class (cells without fill, decap and tap cells, which leak
nothing in these libraries):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - SS leakage
     - TT leakage
   * - L
     - 27,336
     - 0.344
     - 0.035
   * - R
     - 64,789
     - 0.130
     - 0.010
   * - SL
     - 22,980
     - 1.936
     - 0.307
   * - Macros
     - 17
     - 2.191
     - 2.191

At SS the standard cells take 11.08 mW. Internal and switching power fall
with the supply (8.67 mW against 10.60 mW at TT), while their leakage rises
from 0.35 mW to 2.41 mW, four fifths of it in the SLVT cells (20% of the
cells). With the locked figures, SS comes to 114.15 mW.

The TT session checks that the script reads the activity as sign-off does.
It totals 75.020 mW against sign-off's instance sum of 75.067 mW, which is
0.047 mW (0.06%) lower. Of this, 0.040 mW is the macros' output switching,
which the constrained session reads as zero, and 0.007 mW is combinational.
A trial session without the constraints, reading sign-off's copies of the
macro views and its port loads as its power step does, gave 75.066 mW, so
the difference comes from the constraints (clocks, case analysis and driving
cells). We did not trace why the constrained session gives the macro
outputs no switching power. The same copies with the constraints give 79.18 mW, because their
combinational output arcs carry the clock onto the macros' data outputs, so
the script reads the platform's views.

How it was made
---------------

``mk/power.mk`` holds both targets, and nothing is rebuilt. With ``REL`` for
the build folder of the release run:

.. code-block:: text

    make power-report POWER_SIGNOFF_DIR=$REL/signoff/rdoq \
        POWER_NETLIST=$REL/rdoq/results/asap7/rdoq/eco/6_final.v \
        POWER_DEF=$REL/rdoq/release/rdoq.def
    make power-report-selftest (same three variables)

The first runs the SS and TT sessions side by side, one thread each, and
then ``scripts/power_breakdown.py``, and took 6 min 59 s. The reports land in
``reports/power/`` of the build folder (``power_breakdown.rst``,
``power_SS.txt``, ``power_TT.txt`` and the sessions' logs). A session stops
before the power analysis if more than 5% of the activity entries match no
pin or port.

The breakdown fails on a missing file, a line of the power table, activity
file, netlist or corner report that it does not understand, a cell it cannot
classify, a register that the clock trace does not reach, and any sum more
than 0.1 mW from ``report.json``. The self-test raised the internal and
total power of the table's first scan flop by 1 mW in one copy, and cut the
density off line 1000 of the activity file in another. It then ran a TT
session on a copy of the activity file with every tenth name spoiled. The
breakdown refused both copies and the session stopped (3 min 27 s in all):

.. code-block:: text

    FAIL power_breakdown: internal_power_mw: sign-off 68.823 mW, sum 69.823 mW
    FAIL power_breakdown: power_mw: sign-off 114.067 mW, sum 115.067 mW
    FAIL power_breakdown: sequential_power_mw: sign-off 4.768 mW, sum 5.768 mW
    FAIL power_breakdown: standard cells do not add up to power_mw - macro_power_mw
    power_breakdown: .../line/activity/activity.tcl:1000: line not understood: set "::so::activity(_113947_.Y)" {1.58058e+07}
    PASS: the breakdown refused both spoiled inputs
    activity: 470933 entries, 423429 pins and 156 input ports set, ..., 47093 entries matched nothing (10.00%), ...
    FAIL power TT: 10.00% of the activity entries match no pin or port
    PASS: the power session refused the unmatched activity

Not checked
-----------

- The SS figures have no sign-off counterpart, as sign-off's power step
  runs at TT only. Only the TT session was held against sign-off.
- The macros' figures at SS are their typical views'.
- The unit of a flat cell depends on the walk, and the scan-enable buffers,
  which reach every unit, go to whichever unit reached them first.
- Each unit's share of work rests on one signal, chosen from the RTL. The
  row pass's two slots are given apart, as their overlap is not in the
  activity.
- FF was not run.
