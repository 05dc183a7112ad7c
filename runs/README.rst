Runs
====

One row for each run that decided something. Timing is at SS with 5% OCV and
30 ps uncertainty; before the clock tree the clocks are ideal. Synthesis rows
give its own estimate of the layout. Area is standard-cell area without the
macros (7,286 um2 with three lanes). The DRC column counts the markers on
the windows that the deck ran on: 116 of the die's 576 in sign-off's default
draw (``release_1.1.rst``, ``release_1.2.rst`` and ``release_1.4.rst`` list
the further draws).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - trial synthesis, four lanes
     - first integration
     - synthesis
     - -58 (estimate)
     - not reported
     - not reached
     - not reached
     - not reached
     - 156,133
     - 22,115
     - ``trial_synthesis.rst``
   * - trial synthesis, three lanes
     - first integration
     - synthesis
     - not reported
     - not reported
     - not reached
     - not reached
     - not reached
     - 120,938
     - 17,002
     - ``trial_synthesis.rst``
   * - reworked units
     - before the kernel rebalance
     - synthesis
     - -180 (estimate)
     - not reported
     - not reached
     - not reached
     - not reached
     - 98,161
     - 13,356
     - ``placement.rst``
   * - first placement
     - before the kernel rebalance
     - global and detailed placement
     - -59.5
     - -1,444
     - not reached
     - not reached
     - not reached
     - 100,564
     - 13,769
     - ``placement.rst``
   * - placement, CI run
     - ``192e588``
     - global and detailed placement
     - -29.9
     - -366.3
     - not reached
     - not reached
     - not reached
     - 103,831
     - 14,157
     - ``placement.rst``

   * - first full pass, routed
     - ``36755dd``
     - GDS, whole sign-off run
     - +13.9 (SS)
     - 0
     - +5.1 (FF)
     - 214 tracks
     - 4 (sign-off); 6,136 (router, of them 6,129 on M8 supply)
     - 114,714
     - 16,295
     - ``first_full_pass.rst``
   * - second pass, first make signoff
     - ``36755dd`` (flow ``979e92e``)
     - GDS, whole sign-off run
     - +14.4 (SS)
     - 0
     - -0.9 (FF)
     - 0
     - 0 (sign-off); 414 routing markers (M2 end of line)
     - 114,492
     - 16,258
     - ``second_full_pass.rst``
   * - second pass, make signoff of record
     - ``36755dd`` (flow ``b846fc3``)
     - GDS, SIGNOFF PASS
     - +11.8 (SS)
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 114,309
     - 16,263
     - ``second_full_pass.rst``
   * - closure, make signoff with the locked limits
     - ``03c8774`` (flow ``34a81da``)
     - GDS, SIGNOFF PASS, views
     - +16.9 (SS)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 115,105
     - 16,326
     - ``closure.rst``, ``correlation.rst``, ``path_classes_closure.rst``
   * - release 1.0, make signoff with --release
     - ``03c8774`` (flow ``875840e``)
     - GDS, SIGNOFF PASS at release, views
     - +16.9 (SS)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 115,105
     - 16,326
     - ``release_1.0.rst``
   * - release 1.1, ECO of the coefficient pins, make signoff with --release
     - ``c9f4a30`` (flow ``51abc03``)
     - GDS, ECO, SIGNOFF PASS at release, views
     - +16.9 (SS)
     - 0
     - +10.2 (FF)
     - 0
     - 0 (22 draws, 370 windows)
     - 115,105
     - 16,326
     - ``release_1.1.rst``
   * - clock-gated trial, sign-off's slack, clocks, power and IR checks
     - clock gates, before the last two edits of ``d761d2e`` (tree step
       as in ``5effc02``)
     - GDS, partial sign-off
     - +28.7 (SS)
     - 0
     - +6.7 (FF)
     - not recorded
     - not run
     - not recorded
     - not recorded
     - ``release_1.2.rst``, ``correlation.rst``
   * - release 1.2 layout, make signoff with --record
     - ``d761d2e`` (flow ``30d846b``)
     - GDS, SIGNOFF PASS, views
     - +17.6 (SS)
     - 0
     - +8.5 (FF)
     - 0
     - 0 (22 draws, 375 windows)
     - 114,446
     - 16,300
     - ``release_1.2.rst``, ``correlation.rst``
   * - release 1.2, make signoff with --release
     - ``d761d2e`` (flow ``e16a329``)
     - GDS, SIGNOFF PASS at release, views
     - +17.6 (SS)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 114,446
     - 16,300
     - ``release_1.2.rst``
   * - rdoq4 trial synthesis
     - ``ca3e7cf``, ``LANES = 4``
     - synthesis
     - -242 (before layout)
     - not reported
     - not reached
     - not reached
     - not reached
     - 135,860
     - 18,504
     - ``rdoq4_trial_synthesis.rst``
   * - rdoq4 placement, plan's arrangement
     - ``ca3e7cf``
     - placement
     - -83.7
     - -11,126
     - not reached
     - not reached
     - not reached
     - 135,860
     - not reported
     - ``rdoq4_first_full_pass.rst``
   * - rdoq4 placement, lane 1 straddling
     - ``50e4cb7``
     - global route (1 edge over)
     - -38.5 (placed), -8.4 (global route)
     - -1,118 (placed)
     - not reported
     - 1
     - not reached
     - not reported
     - not reported
     - ``rdoq4_first_full_pass.rst``
   * - rdoq4 first full pass
     - ``fa8c01a``
     - GDS, whole sign-off
     - +6.7 (SS)
     - 0
     - +10.0 (FF)
     - 1 (free tracks)
     - 0 (136 windows)
     - 151,087
     - 21,338
     - ``rdoq4_first_full_pass.rst``
   * - rdoq4 global route attempts on the pin-face stack (channel, density,
       padding)
     - ``fa8c01a``
     - global route
     - not reported
     - not reported
     - not reached
     - 5, then 1 in five attempts, then 0
     - not reached
     - not reported
     - not reported
     - ``rdoq4_closure.rst``
   * - rdoq4 closure, record run
     - ``f59a16c``
     - GDS, whole sign-off (SIGNOFF PASS)
     - +18.1 (SS); 0 placed
     - 0
     - +3.4 (FF)
     - 0
     - 0 (136 windows; 15 further draws)
     - 150,268
     - 20,770
     - ``rdoq4_closure.rst``
   * - rdoq, release 1.3 run (clean checkout, ``--release``)
     - ``3d37843``
     - GDS, whole sign-off (SIGNOFF PASS)
     - +17.6 (SS)
     - 0
     - +8.5 (FF)
     - 0
     - 0 (116 windows)
     - 114,446
     - 16,300
     - ``release_1.3.rst``
   * - rdoq4, release 1.3 run (clean checkout, ``--release``)
     - ``3d37843``
     - GDS, whole sign-off (SIGNOFF PASS)
     - +18.1 (SS)
     - 0
     - +3.4 (FF)
     - 0
     - 0 (136 windows)
     - 150,268
     - 20,770
     - ``release_1.3.rst``
   * - rdoq4 release 1.4, first build (context and ring repairs, hold margin
       19 ps)
     - ``715729a``
     - global route
     - not reported
     - not reported
     - not reached
     - 1 (free tracks)
     - not reached
     - 152,430 (clock report, tree step)
     - 20,892
     - ``release_1.4.rst``
   * - rdoq4 release 1.4, second build (all four repairs)
     - ``31b904a``
     - global route
     - -17.5 (tree step, SS)
     - -106.7
     - 0 (tree step)
     - 1 (free tracks)
     - not reached
     - 153,764 (clock report, tree step)
     - 21,183
     - ``release_1.4.rst``
   * - rdoq4 release 1.4, detailed placement padded
     - ``920ab91``
     - GDS, sign-off slack and electrical (electrical failed at ``rst_n``)
     - met
     - 0
     - met
     - 0
     - not run
     - 154,309 (clock report)
     - 21,236
     - ``release_1.4.rst``
   * - rdoq4 release 1.4, input port nets kept
     - ``25c28e0``
     - GDS, sign-off slack and electrical
     - +26.8 (SS)
     - 0
     - +10.6 (FF)
     - 0
     - not run
     - 156,468 (clock report)
     - 21,414
     - ``release_1.4.rst``
   * - rdoq, release 1.4 record run
     - ``25c28e0``
     - GDS, whole sign-off (all but ``rebuilt``)
     - +6.8 (SS)
     - 0
     - +10.0 (FF)
     - 0
     - 0 (116 windows)
     - 115,988
     - 16,419
     - ``release_1.4.rst``
   * - rdoq4, release 1.4 record run
     - ``25c28e0``
     - GDS, whole sign-off (all but ``rebuilt``)
     - +26.8 (SS)
     - 0
     - +10.6 (FF)
     - 0
     - 0 (136 windows)
     - 157,168
     - 21,444
     - ``release_1.4.rst``
   * - rdoq, release 1.4 run (clean checkout, ``--release``)
     - ``a311e3b``
     - GDS, whole sign-off (SIGNOFF PASS), the record run's layout
     - +6.8 (SS)
     - 0
     - +10.0 (FF)
     - 0
     - 0 (116 windows; 6 further draws)
     - 115,988
     - 16,419
     - ``release_1.4.rst``
   * - rdoq4, release 1.4 run (clean checkout, ``--release``)
     - ``a311e3b``
     - GDS, whole sign-off (SIGNOFF PASS), the record run's layout
     - +26.8 (SS)
     - 0
     - +10.6 (FF)
     - 0
     - 0 (136 windows; 6 further draws)
     - 157,168
     - 21,444
     - ``release_1.4.rst``
   * - rdoq4 release 1.5, first build (ring node mended)
     - ``b0f2469``
     - global route
     - not reported
     - not reported
     - not reached
     - 1 (free tracks)
     - not reached
     - not reported
     - not reported
     - ``release_1.5.rst``
   * - rdoq4 release 1.5, M3 reserve a fifth (trial)
     - ``b0f2469``
     - global route
     - not reported
     - not reported
     - not reached
     - 1 (free tracks, the same edge)
     - not reached
     - not reported
     - not reported
     - ``release_1.5.rst``
   * - rdoq4 release 1.5, wide gates padded by two sites
     - ``f014a6f``
     - GDS, sign-off figure checks (bench, size, placement, routing, power,
       slack) and electrical
     - +25.5 (SS)
     - 0
     - +14.1 (FF)
     - 0
     - not run
     - 154,401 (clock judge)
     - 21,143
     - ``release_1.5.rst``
   * - rdoq release 1.5
     - ``b0f2469``
     - GDS, sign-off figure checks (bench, size, placement, routing, power,
       slack) and electrical
     - +16.3 (SS)
     - 0
     - +10.2 (FF)
     - 0
     - not run
     - 114,768 (clock judge)
     - 16,373
     - ``release_1.5.rst``
   * - rdoq, release 1.5 first release run (clean checkout, ``--release``)
     - ``6d5307e``
     - GDS, whole sign-off (SIGNOFF FAIL on ``record`` alone:
       ``excepted_endpoints`` not recorded)
     - +16.3 (SS)
     - 0
     - +10.2 (FF)
     - 0
     - 0 (116 windows)
     - 115,294
     - 16,373
     - ``release_1.5.rst``
   * - rdoq4, release 1.5 first release run (clean checkout, ``--release``)
     - ``6d5307e``
     - GDS, whole sign-off (SIGNOFF FAIL on ``record`` alone:
       ``excepted_endpoints`` not recorded)
     - +25.5 (SS)
     - 0
     - +14.1 (FF)
     - 0
     - 0 (136 windows)
     - 155,101
     - 21,143
     - ``release_1.5.rst``
   * - rdoq, release 1.5 run (clean checkout, ``--release``)
     - ``eb2476e``
     - GDS, whole sign-off (SIGNOFF PASS), the first run's layout
     - +16.3 (SS)
     - 0
     - +10.2 (FF)
     - 0
     - 0 (116 windows)
     - 115,294
     - 16,373
     - ``release_1.5.rst``
   * - rdoq4, release 1.5 run (clean checkout, ``--release``)
     - ``eb2476e``
     - GDS, whole sign-off (SIGNOFF PASS), the first run's layout
     - +25.5 (SS)
     - 0
     - +14.1 (FF)
     - 0
     - 0 (136 windows)
     - 155,101
     - 21,143
     - ``release_1.5.rst``
   * - rdoq and rdoq4 release 1.6, shadow copied at each read frame's header
       (a first mend of the ring node, not kept)
     - not committed
     - global placement: the scan stitch stopped, chain 0 would hold 346
       flops (300 allowed)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reported
     - not reported
     - ``release_1.6.rst``
   * - rdoq4 release 1.6, first build (ring node mended)
     - ``917ebbb``
     - global route
     - not reported
     - not reported
     - not reached
     - 3 (free tracks, at the inner corner)
     - not reached
     - not reported
     - not reported
     - ``release_1.6.rst``
   * - rdoq4 release 1.6, cells near the inner corner padded (trial)
     - ``917ebbb``
     - global route
     - not reported
     - not reported
     - not reached
     - 3 (free tracks, at the inner corner)
     - not reached
     - not reported
     - not reported
     - ``release_1.6.rst``
   * - rdoq4 release 1.6, blockages at the inner corner (trial)
     - ``917ebbb``
     - detailed placement (its check failed on tap cells under the
       blockages)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reported
     - not reported
     - ``release_1.6.rst``
   * - rdoq4 release 1.6, M5 reserve a tenth
     - ``c779037``
     - GDS, sign-off figure checks (bench, size, placement, routing, power,
       slack, exceptions, constrained)
     - +27.3 (SS)
     - 0
     - +11.1 (FF)
     - 0
     - not run
     - 154,463
     - 21,065
     - ``release_1.6.rst``
   * - rdoq release 1.6, first build
     - ``917ebbb``
     - GDS, sign-off figure checks as rdoq4's
     - +18.7 (SS)
     - 0
     - +6.2 (FF)
     - 0
     - not run
     - not reported
     - 16,449
     - ``release_1.6.rst``
   * - rdoq, release 1.6 first release run (clean checkout, ``--release``)
     - ``2e6a047``
     - whole sign-off, stopped after ``electrical`` failed (``ring_rst_n``
       without a port buffer)
     - +18.7 (SS)
     - 0
     - +6.2 (FF)
     - 0
     - not reached
     - not reported
     - 16,449
     - ``release_1.6.rst``
   * - rdoq4, release 1.6 first release run (clean checkout, ``--release``)
     - ``2e6a047``
     - whole sign-off, stopped with rdoq's run after 16 checks had passed
     - +27.3 (SS)
     - 0
     - +11.1 (FF)
     - 0
     - not reached
     - not reported
     - 21,065
     - ``release_1.6.rst``
   * - rdoq release 1.6, input ports buffered
     - ``87061a8``
     - GDS, sign-off figure checks as before and electrical
     - +24.9 (SS)
     - 0
     - +8.9 (FF)
     - 0
     - not run
     - not reported
     - 16,464
     - ``release_1.6.rst``
   * - rdoq, release 1.6 release run (clean checkout, ``--release``)
     - ``e26c13a``
     - GDS, whole sign-off (SIGNOFF PASS) and every own part, the layout of
       the project's build
     - +24.9 (SS)
     - 0
     - +8.9 (FF)
     - 0
     - 0 (116 windows)
     - 116,182
     - 16,464
     - ``release_1.6.rst``
   * - rdoq4, release 1.6 release run (clean checkout, ``--release``)
     - ``e26c13a``
     - GDS, whole sign-off (SIGNOFF PASS) and every own part but the hand-off
       Liberty check at SS (``rst_n`` 1.09 ps over) and its self-test
     - +27.3 (SS)
     - 0
     - +11.1 (FF)
     - 0
     - 0 (136 windows)
     - 154,463
     - 21,065
     - ``release_1.6.rst``

Bench figures by run are in ``admission.rst``, and the mutant survivors in
``mutants.rst``.
