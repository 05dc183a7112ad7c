Release 1.4
===========

Release 1.4 repairs three faults of the RTL and one gap in the constraints,
in both configurations, and lays both out again in their frozen outlines
with their pin edges and order. The faults and their tests are rows F1 to
F4 of the design review. Each new bench test was run on release 1.3's RTL
(``2873196`` with the new reference model) and on release 1.4's, in sign-off's
bench (Verilator) and in the four-state simulator, for ``rdoq`` and
``rdoq4``.

Faults and tests
----------------

Contexts (F1). The walk's level map kept the levels of the block before.
Under a scan table that puts a neighbour at a lower scan index (DC, then
reverse raster) a block's record depended on that block. The map now clears
in reset and when index 0 leaves the product stage, so an entry the block
has not written reads 0, which is the interface's definition. The neighbour
read is unchanged, so no flop is added and the read path keeps its slack
(a first attempt that masked the read lost 10 ps of synthesis slack there
and was replaced). ``scan_order`` sends every block after a zero block and
after an IDTX checkerboard under three tables.

Admission (F2). The front end's counts fell by one every cycle whatever the
lanes did, assumed full-rate beats and a block alone on its kernels. A first
beat now waits for every lane's pulse that the previous block's last column
has issued, the walk and slot counts hold while the comparator cannot push or
the output stage fails to land a level word, and the newest block's own walk
end holds while one of its beats is missing (specification, Admission
control). The row-slot credits are gone.

Ring reset (F3). ``ring_rst`` cleared the holding FIFO whatever the core
did, so a write that had come back done was lost when the ring was reset
inside a core reset. The node now takes ``rst_n`` through a synchronizer of
its own, keeps the FIFO through a ring reset that begins while the core is
held and issues the kept operations once the core reset has outlasted the
ring reset. Entries kept through a reset are dropped when both resets end
within two ``ring_clk`` cycles of each other, which is how power-up releases
them. That rule is the price of a known FIFO after power-up: with both pins
low from the start, the FIFO cannot be told apart from one held through a
ring reset inside a long core reset.

The failing lines on release 1.3's RTL, from sign-off's bench on ``rdoq``
(``rdoq4`` fails the same runs at the same places):

.. code-block:: text

    scan_order:      ERROR: record mismatch on block 51 beat 0: got ...121e1549c546 want ...121e152a468f
    admission_stall: ERROR: admission_stall: 155 of 237 records later than 120 cycles after their
                     block's last beat, the latest after 266
    admission_gaps:  ERROR: admission_gaps: 42 of 80 records later than 120 cycles after their
                     block's last beat, the latest after 164
    admission_follow: ERROR: admission_follow: 17 of 93 records later than 120 cycles after their
                     block's last beat, the latest after 124
    reset_nested:    ERROR: ring reset inside a core reset: step word 6b holds a31e0579a375d8b4,
                     not the 38b36268ab616846 whose write came back done

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Release 1.3, rdoq / rdoq4
     - Release 1.4, rdoq / rdoq4
   * - ``scan_order`` (``types,scan_order``, seed 3)
     - fails, 25 record mismatches / fails
     - passes / passes
   * - ``admission_stall`` (``backpressure,admission_stall``, seed 5)
     - 266 / 266 cycles
     - 109 / 109 cycles
   * - ``admission_gaps`` (``mixed,admission_gaps``, seed 11)
     - 164 / 163 cycles
     - 109 / 109 cycles
   * - ``admission_follow`` (``extremes,admission_follow``, seed 4)
     - 124 / 124 cycles
     - 109 / 109 cycles
   * - ``reset_nested`` (``ring,reset_nested``, seed 9)
     - fails, 5 read-backs stale / fails
     - passes / passes
   * - sustained rate (``workload``, seed 1)
     - 68 cycles a block
     - 66 cycles a block
   * - latency (``latency``, seed 2)
     - 108 / 108 cycles
     - 108 / 109 cycles

The bench holds at most 12 runs, so each new test runs after an existing
test in an existing run, and every existing check stays. rdoq4's ``latency``
figure moved from 108 to 109 cycles because of one step read's bank stall in
the saturated part; its isolated figures are unchanged.

Mutants on ``rdoq`` (``signoff run signoff/rdoq.toml --only
mutants,coverage``) after the repairs: 29 of 30 caught, control 18 of 20.
Survivor 28 (the ring's pointer after a power-up drop) first survived and
is now caught by a ``reset_nested`` case in which the two pins rise less
than a ring cycle apart with a held write in entry 0 and a write taken
between the releases. Survivors left:

- 96, the kernel's clock gate held open while idle, which only the gate
  bench sees, as before;
- 102, the row pass's skid count: no legal input fills the skid now that a
  first beat waits for the previous block's last column, so the skid is
  logic the admission rule leaves unreachable (none of 19,059 column-pass
  allocations over 55 runs found it occupied);
- 5, the column pass's wait for a free coefficient slot: legal streams
  under host-loaded scan orders reach it (seen in 4 of 16 seeds of
  ``scan_order`` alone), but the bench's own runs do not, and no test that
  catches it for a reason rather than a seed has been written yet.

Coverage after the repairs: 99.0% of lines, 98.3% of branches.

Scan enable timing (F4)
-----------------------

Both modes held ``scan_en`` constant, so its tree was bounded only by slew
and load. Mode ``shift`` now gives it an input delay of 8 ns (minimum 0)
against ``clk``, both sign-off configurations hold the constraints to that
budget, and the hand-off models carry its setup and hold arcs from a
shift-mode session at each corner. ``make scan-en-report`` on rdoq's placed
layout, the same database read with the old and the new shift SDC:

.. code-block:: text

    # old shift SDC (scan_en held at 1)
    No paths found.
    No paths found.

    # new shift SDC, SS
    Endpoint: u_output.coef_data[79]$_DFF_P_
                         8000.0 8000.0 ^ input external delay
                   108.8    5.3 8925.5 ^ u_output.coef_data[79]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
                          -73.0 9897.0   library setup time
                                 971.5   slack (MET)
    Endpoint: gen_lane[0].u_lane.u_context.gen_desc[0].size$_DFF_P_      (hold)
                            0.0    0.0 v input external delay
                    59.5    1.2  513.3 v .../SE (SDFHx2_ASAP7_75t_SL)
                                 496.9   slack (MET)

The tree reaches 15,621 enables in four levels of BUFx4, the worst slew is
182.1 ps against 320 ps. The models built from that placed layout with the
old scripts give ``scan_en`` a capacitance of 19.8 fF and nothing else; with
the new ones they add ``setup_rising`` and ``hold_rising`` arcs related to
``clk`` and differ in nothing else. Sign-off's early run with the budget
written as 7 ns fails (``scan_en: [0, 7] ns as written at SS (min at most 0,
max at least 8)``), and the hand-off Liberty check refuses models without the
arcs (its self-test).

Layout of rdoq4
---------------

Every build runs at ``THREADS=8`` in one build folder, each stage redone
where its inputs changed.

- First build (``715729a``: the context and ring repairs, and a hold margin
  of 19 ps, which covers release 1.3's hold optimism of 18.1 ps at FF). The
  global route ended with one gcell edge over its adjusted capacity on M5
  at (4.6, 17.7) um, with free tracks. The nets there belong to a dense
  cluster of lane 1's trellis against the west edge, in an abutting column.
  The tree step's hold repair inserted 9,323 buffers (3.42% of cell area),
  against 4,415 with 13 ps.
- Second build (``31b904a``: all four repairs). The same kind of edge moved
  to (88.9, 113.4) um, under a column of lane 0's trellis AO cells at x = 89
  um (capacity 9, usage 10). Each build's spot was a column that the
  legalizer had packed, so detailed placement now pads every cell by a site
  as global placement does (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``).
- Third build (``920ab91``). The global route ended without overflow, and
  sign-off's slack passed, but its electrical check failed:

  .. code-block:: text

      FAIL  electrical   12 of 13 items passed, 987 s
              fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

  ``rst_n`` now also reaches the ring node's synchronizer, far from the
  front end. Timing-driven global placement put an inverter in place of
  the port's buffer, and the tree step's repair then hung an AO32 gate on
  the pin itself. The placement stage now keeps every input port net but
  the clocks as buffered (``flow/port_nets.tcl``, before its repair).
- Fourth build (``25c28e0``): no overflow, and sign-off's slack and
  electrical checks pass, setup +26.8 ps at SS and hold +10.6 ps at FF.
  ``rst_n`` drives one INVx5, which the check accepts.

The clock at the tree step of the fourth build reads 381.7 ps of insertion
and 67.3 ps of skew at SS on placement's wire values, against 369.6 and
36.5 ps in release 1.3's first pass; the judge on sign-off's parasitics is
the measure (below).

Layout of rdoq
--------------

rdoq has no settings of its own, and its one build at ``THREADS=8`` routed
without overflow. Its record run on ``25c28e0`` (``make signoff CONFIG=rdoq
THREADS=8 SIGNOFF_ARGS=--record``) passed every sign-off check but
``rebuilt``, which compared the views of release 1.3 with the new ones, and
wrote the figures into ``runs/signoff.csv``; ``make views`` then committed
the new views. Of the own parts of ``make signoff`` only the clock-gate
bench failed, on ``reset_nested``:

.. code-block:: text

    FAIL clock-gate-bench +test=ring,reset_nested +seed=9
      ERROR: clock gate ...u_xbar_a.u_bank3.u_access_gate enabled while the engine is idle and no
      ring operation that uses it is in progress (enable 1)

The gate bench's model of a ring operation's window stretched it through a
core reset only. The node now keeps an operation through a ring reset
inside a core reset and performs it after the ring reset, so the window
stretches through such a ring reset too; both configurations then pass
every run, and the self-test still refuses a gate held open.

.. code-block:: text

    SIGNOFF FAIL rdoq (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen,
    antenna, levels, faults, record
    figures: bench_cycles_per_block=66 bench_latency_cycles=108 ... setup_slack_ns=0.006819
    hold_slack_ns=0.010033
    PASS final slow clk insertion 324.0 ps (at most 350)
    PASS final slow clk skew 29.9 ps over 15093 flops and 23 macro pins (at most 80)
    scan_shift_sim: 64 of 64 chains pass

.. list-table::
   :header-rows: 1

   * - rdoq
     - Release 1.3 (release 1.2's layout)
     - Release 1.4 record run
   * - Setup, SS
     - +17.6 ps
     - +6.8 ps (``rst_n`` to ``dec_valid``, the reset bound)
   * - Hold, FF
     - +8.5 ps
     - +10.0 ps
   * - Insertion, skew (clock judge, SS)
     - 321.3, 55.6 ps
     - 324.0, 29.9 ps
   * - Power at TT, standard cells
     - 53.3, 7.84 mW
     - 53.8, 8.27 mW
   * - Leakage at SS 100 C
     - 4.08 mW
     - 4.51 mW
   * - Static drop, VDD / VSS
     - 0.68% / 0.55%
     - 0.95% / 1.13%
   * - Synthesized, placed cells
     - 104,179, 114,446
     - 103,564, 115,988

The worst setup path is now the reset bound, which rdoq times from the
clock's mean arrival: ``rst_n`` also feeds the ring node's new synchronizer,
so its net is longer. The logic's worst class is the kernel at +16.1 ps.

.. image:: ../doc/rdoq_layout.png

rdoq4's record run
------------------

``make signoff CONFIG=rdoq4 THREADS=8 SIGNOFF_ARGS=--record`` on
``25c28e0`` ran beside rdoq's, at sign-off's two jobs. It passed every
sign-off check but ``rebuilt``, wrote the figures into ``runs/signoff.csv``,
and ``make views CONFIG=rdoq4`` committed the new views. Its clock-gate bench
failed on ``reset_nested`` as rdoq's did, before the bench's window was
corrected.

.. code-block:: text

    SIGNOFF FAIL rdoq4 (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen,
    antenna, levels, faults, record
    PASS final slow clk insertion 333.6 ps (at most 350)
    PASS final slow clk skew 47.5 ps over 19496 flops and 28 macro pins (at most 80)
    PASS final slow clk port registers within 27.7 ps of the mean, worst u_compare.dec_valid$_DFFE_PP_/CLK
    PASS final slow hold buffers 4.01% of cell area (under 10%)
    scan_shift_sim: 80 of 80 chains pass

.. list-table::
   :header-rows: 1

   * - rdoq4
     - Release 1.3 (closure layout)
     - Release 1.4 record run
   * - Setup, SS
     - +18.1 ps
     - +26.8 ps
   * - Hold, FF
     - +3.4 ps
     - +10.6 ps
   * - Insertion, skew (clock judge, SS)
     - 320.8, 41.0 ps
     - 333.6, 47.5 ps
   * - Port registers (clock judge, SS / FF)
     - 15.9 / 11.6 ps
     - 27.7 / 30.2 ps
   * - Hold buffers
     - 2.41% (6,254 cells)
     - 4.01% (10,928 cells)
   * - Power at TT
     - 62.2 mW
     - 62.3 mW
   * - Static drop (sign-off)
     - 1.02%
     - 0.70%
   * - Synthesized, placed cells
     - 135,860, 150,268
     - 135,773, 157,168

The hold margin of 19 ps doubled the hold buffers and moved hold at FF from
+3.4 to +10.6 ps. The port registers spread further from the clock's mean
(the worst is now ``dec_valid``'s register, whose enable takes
``dec_ready``), still well inside 50 ps. rdoq4's mutant run left survivors
7 and 106 (rdoq's 5 and 102), 28 (caught by the later ``reset_nested``
case) and 16, the column grant's ``!row_issue`` held at 1: a first beat
now waits for every lane's last column of the block before, so a row never
meets a column of another block on the kernel, and a block's columns start
only after its rows. By that reasoning the term is logic that the admission
rule leaves unreachable, like the row pass's skid. A probe on the RTL of
``a311e3b`` (a counter in a scratch copy of ``rdoq_transform``, not
committed) ran the bench's 12 runs and each of its 12 test lists with seeds
100 to 119, 252 runs a configuration, all ending in ``BENCH PASS``: no cycle
had a row issue and a column request together, over 778,618 column grants
in rdoq4 and 582,634 in rdoq. That is a probe over those runs, not a proof.

.. image:: release_1.4_rdoq4.png

Release runs
------------

Two clean clones of ``a311e3b``, one a configuration, each with an empty
build folder and the locked files in place (``signoff lock``: ``LOCK
PASS``), ran side by side at eight threads each:

.. code-block:: text

    make signoff CONFIG=rdoq  THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--release   (119 minutes)
    make signoff CONFIG=rdoq4 THREADS=8 SIGNOFF_JOBS=2 SIGNOFF_ARGS=--release   (209 minutes)

Each rebuilt every stage from the RTL, and each stage's result equals its
record run's on ``25c28e0`` (SHA-256, first twelve digits; the GDS compared
without its date records, which hold the time of writing):

.. list-table::
   :header-rows: 1

   * - Result
     - rdoq, record and release
     - rdoq4, record and release
   * - Synthesized netlist
     - ``426d65940364``
     - ``90366c5e2872``
   * - Placed DEF
     - ``fb8e07e65165``
     - ``6a7c27a5ef98``
   * - DEF after the tree
     - ``57d0832e532f``
     - ``22da401e43fb``
   * - Final DEF
     - ``802d400f76b4``
     - ``494f1aea99d9``
   * - Final netlist
     - ``56a2a92e530a``
     - ``cef443a4b21d``
   * - GDS without dates
     - ``716fc49bb609``
     - ``9edea61f0fba``

Both releases give sign-off's figures of their record runs, and ``record``
found all 20 of them within 2% of ``runs/signoff.csv``; ``rebuilt`` found
the 8 committed views of each equal to the rebuilt ones. The bench is the
one of ``a311e3b``, so the later ``reset_nested`` case, ``scan_order``'s
latency judgement and the clock-gate bench's corrected window ran in a
whole sign-off for the first time here. rdoq's run:

.. code-block:: text

    SIGNOFF PASS rdoq: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 4760 s
            note: survivor 5 (all): rtl/rdoq_quant.sv:201: ...occupied[0] stuck at 0 in '~occupied'
            note: survivor 96 (control): rtl/rdoq_kernel.sv:661: 'valid0 | valid1 | valid2' stuck at 1
            note: survivor 102 (control): rtl/rdoq_row_pass.sv:237: bit 0 of a constant inverted in 'skid_count == 2'd1'
    PASS  drc          3 of 3 items passed, 4602 s
            note: the deck ran on 116 of the die's 576 windows; --seed draws others
    scan_shift_sim: 64 of 64 chains pass
    PASS handoff-liberty-check SS: 778 port slacks and 8 reset arcs within 0.5 ps
    PASS handoff-liberty-check SS shift: 2 port slacks and 0 reset arcs within 0.5 ps
    PASS pin trial: 99 nets routed without overflow, markers or opens
    make signoff: every part passed

Mutants 29 of 30 and control 18 of 20, coverage 99.0% of lines and 98.3%
of branches. Every own part passed, each self-test among them refusing its
spoiled input.

rdoq4's run:

.. code-block:: text

    SIGNOFF PASS rdoq4: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 9226 s
            note: survivor 7 (all): rtl/rdoq_quant.sv:201: ...occupied[0] stuck at 0 in '~occupied'
            note: survivor 16 (all): rtl/rdoq_transform.sv:144: '!row_issue' stuck at 1
            note: survivor 97 (control): rtl/rdoq_kernel.sv:661: 'valid0 | valid1 | valid2' stuck at 1
            note: survivor 106 (control): rtl/rdoq_row_pass.sv:237: bit 0 of a constant inverted in 'skid_count == 2'd1'
    PASS  drc          3 of 3 items passed, 8832 s
            note: the deck ran on 136 of the die's 676 windows; --seed draws others
    scan_shift_sim: 80 of 80 chains pass
    PASS final slow hold buffers 4.01% of cell area (under 10%)
    PASS handoff-liberty-check SS: 818 port slacks and 8 reset arcs within 0.5 ps
    PASS pin trial: 99 nets routed without overflow, markers or opens
    make signoff: every part passed

Mutants 28 of 30 and control 18 of 20, coverage 99.0% of lines and 98.3%
of branches. Survivor 28 of the record run is caught now. Survivors 7 and
106 are rdoq's 5 and 102, 97 is the kernel's clock gate (rdoq's 96), and 16
is the column grant's term discussed under the record run.

Parasitic correlation
---------------------

``make rc-compare`` compares the flow's placement and global-route estimates
on the routed database with sign-off's extraction of the record layout. On
rdoq4 it first stopped before its endpoint table: an endpoint that stands in
several path groups (the clock gates' enables, the context's level map) is
listed once a group, and the estimate's session counted such rows twice when
it chose the extraction's 500 worst, so the 500th endpoint of the Python
side had no estimate. Both sides now count an endpoint once, at its worst
slack (``21fc904``); its self-test still refuses an extraction with a tenth
of its names lost and an estimate without the extraction's worst hold
endpoint. Run on the record layouts of ``25c28e0`` with the scripts of
``21fc904``, the estimate less the extraction over the 500 worst extracted
endpoints, in ps (positive: the estimate is the kinder):

.. code-block:: text

    rdoq4           check       nets unlisted  median      p5     p95     p99     max
    placement       setup SS     500        0   -12.1   -21.7    -4.3    -0.5     4.9
    placement       hold FF      500       68     1.8     0.3     8.2    20.9    24.3
    global_routing  setup SS     500        0    -8.9   -13.8    -2.8     2.9     6.1
    global_routing  hold FF      500      124     1.6     0.1     9.2    11.0    12.1
    rdoq
    placement       setup SS     500        0   -11.5   -20.7    -3.0     0.0     8.3
    placement       hold FF      500        9     0.6    -0.4     3.5     9.3    37.3
    global_routing  setup SS     500        0    -6.0   -12.0     2.3     4.8     7.1
    global_routing  hold FF      500       15     0.4    -0.7     6.4     8.9    12.6

The global route's hold estimate is at most 12.1 ps kinder than the
extraction at any of rdoq4's 500 worst hold endpoints at FF, inside its
19 ps margin, so the margin now holds path by path over those endpoints.
rdoq's worst is 12.6 ps against its 13 ps margin, 0.4 ps in hand. The
placement estimate is up to 24.3 ps (rdoq4) and 37.3 ps (rdoq, at
``u_front.in_qidx[1]``) kinder; the repair after global routing works on
the global route's estimate. For setup at SS the global route's estimate is
at most 6.1 ps (rdoq4) and 7.1 ps (rdoq) kinder, inside the setup margins
of 9 and 8 ps.

Pipe power of rdoq4
-------------------

``make power-report CONFIG=rdoq4`` and ``make pipe-power CONFIG=rdoq4`` ran
on rdoq4's record layout, which the release run rebuilt unchanged; the
integration notes' power table takes their figures:

.. code-block:: text

                                                           window      whole
    TT power_mw (sign-off)                                131.011     62.283
    TT standard cells (sign-off)                           42.129      9.994
    SS 100 C total, own session, with locked macros       125.458     62.906
    SS 100 C leakage, own session                           4.811      5.332
    static drop VDD %, sign-off, at this power              1.163      0.697
    static drop VSS %, sign-off, at this power              1.165      0.676

The window (``signoff/rdoq4_pipe.toml``) came out as committed. Release
1.3's window gave 128.3 mW and a drop of 1.14% on each rail.

DRC draws
---------

Sign-off's DRC runs the deck on a sample of the die's windows, another for
each ``--seed``. Beside the release runs' default draws, further draws ran
on the same layouts (``signoff run signoff/NAME.toml --only drc --seed N``,
each into a folder of its own): seeds 7 to 12 on rdoq's release build, and
seeds 1 to 6 on rdoq4's record build (``make drc-draws CONFIG=rdoq4``'s
command, which the release run rebuilt unchanged). Every draw passed with
0 violations:

.. code-block:: text

    rdoq:         drc pass, 0 violations, 115 windows told apart, 1 not, ... 115 in all
    drc14_seed7:  drc pass, 0 violations, 114 windows told apart, 2 not, ... 192 in all
    ...
    drc14_seed12: drc pass, 0 violations, 114 windows told apart, 2 not, ... 321 in all
    the L has 432 windows: 320 drawn, 112 never drawn

    rdoq4:        drc pass, 0 violations, 135 windows told apart, 1 not, ... 135 in all
    seed1:        drc pass, 0 violations, 136 windows told apart, 0 not, ... 229 in all
    ...
    seed6:        drc pass, 0 violations, 136 windows told apart, 0 not, ... 403 in all
    the L has 507 windows: 403 drawn, 104 never drawn

The coverage lines are ``scripts/drc_windows.py`` on the default draw and
the six seeds of each. It first stopped on rdoq's seed 9 (``window115.gds:
no window is reached by 95% of its 73 shapes (at most 43)``), a clip that a
few long wires cross; such a clip is now counted apart and covers nothing,
as a clip that ties between windows already was. rdoq4's table and its list
of the L's windows that no draw reached (``runs/rdoq4_drc_windows.tsv``,
``runs/rdoq4_drc_undrawn.tsv``) now hold these draws; release 1.3's stand at
``3d37843``. rdoq's table (``runs/drc_windows.tsv``) keeps release 1.2's
draws, and the coverage of its release 1.4 draws is the line above.

Not run or not checked
----------------------

- Sign-off's DRC drew 320 of the 432 windows of rdoq's L and 403 of the 507
  of rdoq4's; the rest were never drawn on the release 1.4 layouts.
- Survivor 5 (7 in rdoq4), the column pass's wait for a free coefficient
  slot, is reachable under host-loaded scan orders, but no bench run
  reaches it and no test that catches it was written in this release.
