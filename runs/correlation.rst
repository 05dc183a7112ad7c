Parasitic correlation between the flow and sign-off
====================================================

The flow repairs timing on estimated wires. At the tree step it estimates
from the placement (one value per um for signal wires and one for clock
wires), and after global route from the global routes with a value per layer.
Sign-off extracts the routed layout with OpenRCX, using the platform's
``rcx_patterns.rules`` and its own cut resistances, and writes one SPEF that
serves SS, TT and FF alike. ASAP7 has a single rule set, so the wires are the
same at every corner and only the cells differ.

On the signed-off layout the flow's repair stopped at a hold slack of 10 ps
at FF (its margin), where sign-off read +5.5 ps. Its global-route estimate
read setup at SS 4 ps worse than the extraction. We measured the difference
net by net, fitted the flow's wire values to the extraction, set the margins
from what remained, and built one more layout with the change.

Method
------

``make rc-compare`` (``mk/correlation.mk``) takes a layout in ``BUILD_DIR``
and a sign-off run of it in ``SIGNOFF_OUT`` and rebuilds nothing. It runs two
timing sessions side by side:

- the flow's view, on ``5_1_grt.odb`` and ``5_1_grt.sdc`` with the RC script
  in ``RC_TCL``, once with ``estimate_parasitics -placement`` and once with
  ``-global_routing`` (each written as SPEF),
- sign-off's wires, on ``6_final.odb`` and ``6_final.sdc`` with sign-off's
  ``SS.spef`` and ``FF.spef`` read for the slow and fast corner.

Both sessions load both corners and the same constraints, so they differ
only in the wires. ``scripts/rc_compare.py`` then compares every routed net's
total capacitance and summed resistance between the estimates and the
extraction, grouped into clock nets (``USE CLOCK``), hold-buffer nets (any net
on a ``hold*`` instance) and all other signal nets. It also lists the worst
slack at each corner and the spread of slack differences over the 500
endpoints with the least slack in the extraction, and fits per-layer values.
Since rdoq4's closure, the extraction's session runs first and the
estimates' session times each of those 500 endpoints by name, so that an
endpoint that an estimate times better than its own worst 3,000 is still
compared; the table counts such endpoints as ``unlisted``. The tables of
rdoq's earlier trials below came from the older script, which left those
endpoints out.
The fit is a least-squares solution of each net's extracted capacitance, and
of its extracted resistance less its cuts at sign-off's cut values, against
its routed length on M2 to M7 read from the final DEF. Nets on the clock
trunk rule are left out of the fit. The signal value for placement estimates
is fitted against the length that the placement estimate itself saw, so it
carries the detour and layer mix of routed nets. The report lands in
``$(BUILD_DIR)/rc_compare/rc_compare.txt``.

``make rc-compare-selftest`` must see the script fail on a copy of the
extraction with every tenth line of its name map dropped, and on a copy of
the estimates without the placement estimate's slack at the extraction's
worst hold endpoint at FF (both refused on rdoq4's closure layout). It did on the
reference copy and on trial ``rc2``. The script also fails on a missing input,
on too few matched nets or endpoints, on a non-positive fitted value, and on
an estimate SPEF whose instance numbering does not match the database.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Wire values
     - Sign-off
   * - ``rc-before``
     - the signed-off layout (copied into the folder)
     - platform ``setRC.tcl``, clock wires at M5's values
     - the layout's own sign-off run
   * - ``rc-refit``
     - the same layout
     - ``flow/rc.tcl``, estimates only
     - the same
   * - ``rc1``
     - trial, fitted values from the floorplan on, fitted clock value,
       margins 13/8 ps
     - ``flow/rc.tcl`` (first version)
     - not reached: global route overflowed by one track on M3
   * - ``rc2``
     - trial, fitted values from the tree step on, clock wires at M5's
       values, margins 13/8 ps
     - ``flow/rc.tcl``
     - ``build/signoff/rc2``, ``--only slack,clocks,electrical,routing``

Both trials were synthesized from the RTL at ``43f60e7``, and the netlist
equals the signed-off one.

Before: the platform's values
-----------------------------

The global-route estimate put 12% more capacitance on signal nets and 28%
more on clock nets than the extraction. The placement estimate read less
resistance than extracted (0.82 for data nets) and more capacitance.

.. list-table:: Estimate over extraction on the signed-off layout (``rc-before``), summed over each class
   :header-rows: 1

   * - Class
     - Nets
     - C, placement
     - C, global route
     - R, placement
     - R, global route
   * - clock
     - 1,193
     - 1.250
     - 1.284
     - 0.756
     - 1.101
   * - data
     - 117,614
     - 1.157
     - 1.125
     - 0.817
     - 1.038
   * - hold
     - 5,616
     - 1.187
     - 1.106
     - 0.945
     - 1.081

Per net the medians are higher still (1.25 to 1.37 for capacitance), so the
excess is larger on the many short nets than on the long ones.

Per layer, the platform's capacitance lay 10 to 16% above the fit on M2 to
M6 and 2% above on M7. Resistance matched within about 2% on M5 to M7 and lay 11 to
48% above the fit on M2 to M4.

.. list-table:: Layer fit on 72,083 data and hold nets (``rc-before``); median error 14.9% for C and 0.5% for R
   :header-rows: 1

   * - Layer
     - Share of length
     - C fit (fF/um)
     - C platform
     - R fit (ohm/um)
     - R platform
   * - M2
     - 15.1%
     - 0.168
     - 0.185
     - 31.3
     - 46.2
   * - M3
     - 25.8%
     - 0.133
     - 0.154
     - 32.4
     - 36.3
   * - M4
     - 24.5%
     - 0.169
     - 0.189
     - 18.3
     - 20.3
   * - M5
     - 17.3%
     - 0.148
     - 0.172
     - 19.1
     - 19.3
   * - M6
     - 10.3%
     - 0.157
     - 0.176
     - 12.1
     - 11.9
   * - M7
     - 7.0%
     - 0.145
     - 0.147
     - 12.6
     - 12.5

Resistance fits almost exactly, as the rules give it from the width alone.
Capacitance scatters by 15% per net because coupling depends on neighbours,
so the fitted values are right on average only.

The flow's own clock estimate was already close. At global route it put
the latest clock arrival at SS at 295.9 ps against 295.2 ps with the
extraction, and at placement at 300.9 ps. The 40 ps gap seen before comes
from the make targets' clock reports (``reports/clock_cts_slow.txt``,
``clock_route_slow.txt``), whose placement estimate runs in OpenROAD rather
than in the place-and-route tool and read 332.9 ps on the same layout.

Changes
-------

``flow/rc.tcl`` holds the fitted values, rounded to three digits, and
sign-off's cut resistances (which equal the platform's). The signal value for
placement estimates is 30.4 ohm and 0.157 fF per um (platform 32.3 and
0.173). It is sourced by ``flow/cts.tcl`` (tree step and its repair) and by
``flow/global_route.tcl`` (repair after global route) through
``WIRE_RC_TCL`` in ``flow/config.mk``. This flow version reads
``LAYER_PARASITICS_FILE``, not ``SET_RC_TCL``, and the platform overwrites
``SET_RC_TCL`` in any case.

Two choices came from trial ``rc1``, which took the values from the floorplan
on and used the fitted clock value (24.8 ohm and 0.142 fF per um):

- Its tree came out about 30 ps later than the reference's (mean arrival
  315.6 ps against 289.1 ps in ``clock_cts_slow.txt``). Trial ``rc2``, with
  the platform's M5 values for clock wires, gave 287.8 ps. Clock wires
  therefore keep those values, which already matched the extracted insertion
  within 6 ps.
- Its global route overflowed by one track on M3 and the make target
  stopped. Placement keeps the platform's values in ``rc2``. Note that
  placement did not reproduce the reference's either way (legalized HPWL
  645,674 um in the reference, 655,611 um in ``rc2``), so part of the
  overflow may be run-to-run variation.

``flow/final_report.tcl`` now sets sign-off's cut resistances on the
technology's cut layers before the flow's own extraction, as the LEF gives
them none.

With the fitted values on the signed-off layout (``rc-refit``), the
global-route estimate came within 1% of the extracted capacitance on data
and hold nets. Against the 500 most critical endpoints the estimate still
read setup at SS up to 8.1 ps better than the extraction (99th percentile
7.2 ps, median 5.3 ps worse) and hold at FF up to 13.1 ps better (99th
percentile 7.4 ps). We set ``SETUP_SLACK_MARGIN`` to 8 and
``HOLD_SLACK_MARGIN`` to 13 (was 0 and 10), so that the repairs aim above the
largest optimism seen. The hold outliers are nearly all input-port, scan-in
and macro-input endpoints (``u_front.in_data[*]``, ``prod_low[0]/SI``
from ``scan_in[59]``, SRAM ``addr_in`` and ``wd_in``). Their launch follows
the clock's mean arrival, so the difference there comes from clock arrival
and not from the wire values.

After: trial rc2
----------------

The trial passed global route without overflow and routed with no markers.
Sign-off (``build/signoff/rc2``, slack, clocks, electrical, routing) passed
all four groups: setup at SS +16.9 ps and hold at FF +10.2 ps.

.. list-table:: Global-route estimate over extraction, summed over each class
   :header-rows: 1

   * - Class
     - C before (``rc-before``)
     - C after (``rc2``)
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
   * - hold
     - 1.106
     - 1.007
     - 1.081
     - 1.011

.. list-table:: Worst slack and clock arrival (ps); flow is the global-route estimate, extracted is sign-off's SPEF in the same session
   :header-rows: 1

   * - Figure
     - Flow, before
     - Extracted, before
     - Sign-off, before
     - Flow, after
     - Extracted, after
     - Sign-off, after
   * - setup SS
     - 7.7
     - 11.8
     - 11.8
     - 17.6
     - 16.6
     - 16.9
   * - hold FF
     - 10.2
     - 3.9
     - 5.5
     - 12.9
     - 10.2
     - 10.2
   * - hold SS
     - 27.9
     - 21.0
     - 24.3
     - 32.5
     - 26.5
     - 26.0
   * - setup FF
     - 185.3
     - 185.2
     - 182.4
     - 190.8
     - 188.7
     - 189.1
   * - latest clock arrival, SS
     - 295.9
     - 295.2
     -
     - 296.5
     - 300.7
     -

Against the extraction, the flow's setup at SS now reads 1 ps optimistic
instead of 4 ps pessimistic, and its hold at FF 2.7 ps optimistic instead of
6.3 ps. The difference
is not the same at every corner: hold at SS still reads 6 ps optimistic. The
wires are the same at all corners, so what remains is in the cells and the
clock, and the margins cover it only at the corners the flow repairs.

The margins have a cost. Hold buffers rose from 3,303 to 4,164 (340 um2,
2.1% of cell area) and SLVT cells from 13.6% to 20.1%, while total cell area
grew 0.4% (``clock_route_slow.txt`` of each run). On sign-off's parasitics the
trial's clock reads 300.7 ps of insertion and 41.0 ps of skew at SS, from
``scripts/clock_report.tcl`` run by hand on ``rc2``.

Release 1.2 layout
------------------

The margins were fitted on the layout of release 1.0. The clock-gated layout
of release 1.2 has another tree (the macro clocks behind gates, skew 55.6 ps
at SS against 41.0), so ``make rc-compare`` ran again on it, with the record
run's sign-off folder (``make signoff SIGNOFF_ARGS=--record`` on ``30d846b``,
final DEF ``1906869b...``) and the fitted values of ``flow/rc.tcl``.
Estimate over extraction, summed over each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - C, placement
     - C, global route
     - R, placement
     - R, global route
   * - clock
     - 1,192
     - 1.114
     - 1.136
     - 0.744
     - 1.026
   * - data
     - 116,433 / 116,959
     - 1.036
     - 0.996
     - 0.790
     - 0.969
   * - hold
     - 6,328
     - 1.108
     - 1.019
     - 0.805
     - 1.010

.. list-table:: Worst slack and clock arrival (ps)
   :header-rows: 1

   * - Parasitics
     - setup SS
     - hold FF
     - hold SS
     - setup FF
     - insertion SS
   * - placement estimate
     - -17.1
     - 13.0
     - 31.3
     - 142.2
     - 315.2
   * - global-route estimate
     - 19.1
     - 13.0
     - 31.4
     - 178.5
     - 315.6
   * - extracted, same session
     - 21.7
     - 5.6
     - 30.8
     - 174.4
     - 321.4
   * - sign-off
     - 17.6
     - 8.5
     - 30.8
     - 171.5
     -

.. list-table:: Estimate less extraction over the 500 worst extracted endpoints (ps; positive is optimistic)
   :header-rows: 1

   * - Estimate
     - Check
     - Median
     - p5
     - p95
     - p99
     - Max
   * - placement
     - setup SS
     - -10.0
     - -17.9
     - -2.4
     - 1.2
     - 6.7
   * - placement
     - hold FF
     - 0.7
     - -0.2
     - 3.2
     - 5.4
     - 7.1
   * - global route
     - setup SS
     - -6.2
     - -11.1
     - -1.2
     - 0.7
     - 3.6
   * - global route
     - hold FF
     - 0.4
     - -0.7
     - 4.1
     - 5.8
     - 12.3

The fitted values still hold on the new layout: the global-route estimate is
within 2% of the extraction in capacitance and resistance for data and hold
nets, and 14% high in clock capacitance. On the critical endpoints the
estimate is at most 3.6 ps optimistic for setup at SS and 12.3 ps for hold at
FF. The flow repairs with margins of 8 ps (setup) and 13 ps (hold), which
still cover both, the hold margin by 0.7 ps, so both are kept. The worst hold
at FF read +13.0 ps in the flow's estimate, +5.6 ps on the extraction in the
same session and +8.5 ps in sign-off, which also counts its own clock
reading; hold at FF is the figure with the least room at this layout.

An earlier trial of the clock-gated RTL (before the last two edits of
``d761d2e``, sign-off's slack, clocks, power and IR checks only) gave setup
p99 6.9 and max 8.7 ps and hold p99 9.6 and max 11.8 ps by the same
comparison at global route. One setup endpoint there was 0.7 ps beyond the
setup margin, where sign-off read +28.7 ps of setup slack, so setup did not
bind.

Open items
----------

- The full sign-off and ``make signoff`` were not run on ``rc2``, so DRC,
  LVS, equivalence, the scan shift and the floorplan rules are unchecked.
- The fit came from one layout, and was checked, not refitted, on the
  layout of release 1.2 (section above). The trial's own fit (``rc2``) agrees on
  resistance within 1%, but its capacitance differs by up to 9% on M3 and 5%
  on M2 and M7.
- Placement still estimates with the platform's values. Whether the fitted
  values can serve there without overflow was tried only once.
- The margins cover the largest optimism seen on the two layouts
  measured, the hold margin on release 1.2's by only 0.7 ps. ``rc2`` showed
  setup optimism up to 18 ps on single endpoints at global route, which the
  setup margin of 8 ps does not cover. Sign-off passed all the same, as no
  endpoint fell below +16.6 ps in the extraction.
- The flow's final report reads its SPEF once for both corners, and the
  make targets' clock reports still estimate with OpenROAD and the
  platform's values.
