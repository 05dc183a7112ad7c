Design review
=============

The plan was reviewed twice against the requirements before design work. Each
finding below holds a failing case, its severity, the fix taken into the
specification, and the bench run or layout run that covers it. Bench runs are
named by their ``+test`` argument. Rows D1 to D5 are the findings on the
plan of the four-lane derivative rdoq4, and rows C1 to C5 those on the plan
of its closure.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two lanes on one copy with bank ``ctx[1:0]`` collide in a quarter of
       cycles, so ``E = 64`` takes about 73 cycles, and up to 85 with AV1's
       clustered 8x8 contexts.
     - high
     - Each rate word is held in its bank and its partner bank; a lane whose
       bank is taken uses the partner. Five lanes only after a run at
       ``E = 64`` stays within 72 cycles.
     - ``workload`` (``cycles_per_block``), ``stalls``
   * - R2
     - A flat block of 6s with steps of 100: IDTX has ``E = 0``, visits no
       coefficient and reports zero distortion, so it beats DCT_DCT and
       reconstruction gets zeros.
     - high
     - Distortions are taken less ``a^2``, and the lane adds the block's sum of
       squares when it reports.
     - ``extremes`` (that block, checked against the model)
   * - R3
     - A saturated input at ``E = 64`` queues up to four blocks, and a record
       leaves about 230 cycles after its last beat.
     - high
     - Admission control: the lanes' column pulses and a walk-free
       prediction that holds while the lanes fall behind (row F2).
     - ``latency`` (saturated stream, ``latency_cycles``) and the admission
       tests of row F2
   * - R4
     - The column kernel makes 8 records a cycle and the buffer takes 2, so
       position (7,7) is written last and the record leaves after about 125
       cycles.
     - high
     - Three records a word, tile reads as rows land, tile 1 and each tile's
       last column first, written flags that let the walk start early.
     - ``latency`` (isolated blocks of the 2D, vertical and horizontal classes)
   * - R5
     - A lane loses a grant the cycle after its read, stalls, and its word is
       overwritten by the other lane's read, so a coefficient is costed with a
       stale word.
     - medium
     - The trellis input flops capture every granted word one cycle after its
       grant, and a lost grant holds only the issue stages.
     - ``stalls`` (ring writes during traffic, each result against the model)
   * - R6
     - Type, lane, size and EOB take 15 bits, so a 48-bit cost cannot fit the
       record, and an all-zero 12-bit block at qidx 255 needs about 41 bits.
     - medium
     - The cost is an order-preserving float with a 6-bit exponent and 27-bit
       mantissa.
     - ``extremes`` (every record field against the model)
   * - R7
     - ``rst_n`` falls just after an edge with ``res_valid`` high, the
       registered ``res_ready`` is still high at the next edge, and a beat is
       retired upstream and dropped inside. Ring frames to a core in reset are
       taken and lost.
     - high
     - ``res_ready`` and the output valids are ANDed with the raw reset at the
       pin. Ring operations wait through a core reset, and the done bit tells
       the host what was taken.
     - ``reset_core`` (reset at several points within a cycle, ring writes
       during a core reset); ``crossing_core``, ``crossing_ring`` and
       ``crossing_both`` (a reset at each cycle of a ring write, read and
       result return, each operation done once or not at all, and the first
       access after each reset)
   * - R8
     - A gated group's clock gate closes at the first reset edge, its flops
       keep random values, and ``dec_valid`` can be unknown after reset.
     - high
     - The gate's enable is its enable or the reset, and the reset length
       counts the latch cycle.
     - four-state reset check; gate-level runs from random starts
   * - R9
     - Back-to-back 4x4 blocks behind a dense 8x8 block: slot status returns
       late and a first beat is accepted with no slot free.
     - medium
     - Credits per lane in the front end, taken at a block's first beat.
     - ``backpressure``
   * - R10
     - A four-phase handshake takes 6 to 8 ring cycles and table writes come
       every 4, so writes overwrite the held operation, and read data has no
       frame to return in.
     - medium
     - Two-entry holding FIFO, toggle handshake, done bit, read data in the
       next read frame, and a minimum spacing of 8 ring cycles.
     - ``ring`` (at the spacing and below it)
   * - R11
     - At ``S = 188`` um the west leg above the corner is 94 um square and
       cannot hold lane 0, band A and lane 1, while the corner square is
       nearly empty.
     - high
     - Lanes 1 and 2 with their macros stand in the corner square, the bands
       are 2x2, and density is checked for each square.
     - placement run: density of each square, floorplan check
   * - S1
     - ``rst_n`` falls about 50 ps before an edge during a ring write to a
       bank; some address bits capture the reset and the write enable does
       not, and the table is corrupted with no reload.
     - high
     - Reset assertion is synchronized too; ``rst_n`` reaches flops only
       through its synchronizer, and reaches ports only through the AND
       gates. The minimum length counts the synchronizer.
     - sign-off ``crossings`` (the raw reset reaches only synchronizer chains);
       ``reset_core``
   * - S2
     - Gates forced open by reset load every configuration register from the
       write-data bus, and the ring FIFO's data changes while the core side
       reads it.
     - high
     - No reset term in the enables of gates that front state kept through
       reset.
     - ``reset_core`` and ``reset_ring`` read every register back after their
       resets; with the reset put into the registers' gate enable in a copy of
       the RTL, ``reset_core`` fails on the records that follow
   * - S3
     - Two dense 8x8 blocks back to back on an idle engine: the second is
       admitted against a countdown that only the running block has loaded,
       and its record leaves about 160 cycles after its last beat.
     - high
     - The prediction adds every accepted block, started or not.
     - ``latency`` (saturated stream)
   * - S4
     - A write is marked done when the FIFO takes it, and a core reset then
       drops it before the core performs it; the host never repeats it. A read
       is dropped the same way and the next frame returns an older result.
     - high
     - Operations are acknowledged only when performed, the acknowledge is
       kept through a core reset, and read results carry a valid bit and their
       kind and address.
     - ``reset_core`` (ring writes and reads around a core reset);
       ``crossing_core`` (a core reset at every cycle of the operation)
   * - S5
     - A node released from ring reset in the middle of another node's frame
       takes payload as a header, writes a wrong word and stays misaligned.
     - medium
     - Frames are separated by an idle cycle, which restarts tracking, and
       tracking, forwarding and hop counts run without reset.
     - ``reset_ring`` (release during passing frames)
   * - S6
     - Row words and level words meet on the transpose buffer's write port; a
       level word that waits behind a burst of rows is read by the output
       stage before it is written.
     - medium
     - Level words always win the write port; row words queue and a row lands
       only once written.
     - ``latency`` and ``workload`` (blocks arriving as the previous trellis
       ends)

Hand-off review
---------------

The release 1.0 views were read against their use at the pipe, and five
findings went into release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The 83 coefficient pins end two tracks inside the notch edges, and the
       abstract obstructs the notch on every layer, so neither a top-level
       route nor an abutting pin of reconstruction reaches them.
     - high
     - A metal-only ECO on the routed layout extends each pin on its own
       layer and track to the notch edge (release 1.1; P5 replaces it). The
       abstract obstructs only the L and states the L's corners in its
       header.
     - sign-off ``frozen`` (pins alone changed), ``routing`` and ``drc`` on
       the released layout; ``make pin-trial`` (passes) and
       ``make pin-trial-1.0`` (fails); ``make handoff-abstract-check`` and
       its self-test; ``make check-floorplan-final`` with no edge tolerance
   * - H2
     - The Liberty models carry no derate and one clock-to-output arc for
       setup and hold, so the pipe times the boundary up to 38.8 ps more
       kindly than sign-off.
     - high
     - A late and an early model a corner, measured on the flat netlist with
       sign-off's derates, read with ``-max`` and ``-min``.
     - ``make handoff-liberty-check`` at SS, TT and FF, 0.5 ps tolerance, and
       its self-test
   * - H3
     - The ``[[retimed]]`` entry names registers that are not retimed. Without
       it the rtl check leaves 2,108 registers unproved in the far lanes.
     - medium
     - The corner stage's one-bit arrays are packed vectors, numbered alike
       by synthesis and by sign-off's RTL reader. The netlist is unchanged and
       the entry is removed.
     - sign-off ``rtl`` and ``equiv`` without the entry;
       ``runs/retimed.rst``
   * - H4
     - Mutant survivor 96 (the kernel's clock gate held open while its
       pipeline is empty) has no test that can catch it.
     - low
     - The specification states when the gate is closed. A second testbench
       checks every kernel gate's enable in idle cycles; the sign-off bench
       may read only ports, which the mutant leaves alone.
     - ``make gate-bench`` and ``make gate-bench-selftest``;
       ``runs/mutants.rst``
   * - H5
     - DRC is quoted as 0 without saying that the deck checks a sample of
       windows.
     - low
     - DRC is quoted with the windows checked, and the release layout is
       checked with further seeds.
     - ``signoff run --only drc --seed N``; ``make drc-windows``;
       ``runs/release_1.1.rst``

Power review
------------

The release 1.1 layout and its power table were read for power recovery in
the same outline, and the findings below went into release 1.2. Figures are
at TT on sign-off's workload.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The power baseline counted the macros' Liberty clock energy as
       logic. Sign-off's ``macro_power_mw`` is 103.1 mW (64.1 mW from the
       macros' views and the locked 39 mW added to them), so
       ``power_mw`` less ``macro_power_mw`` is 10.96 mW, not 75.1 mW.
     - medium
     - The baseline gives both readings, and the release is held to both:
       at most 9.87 mW of standard-cell power (10% below 10.96) and at
       most 106.6 mW in all.
     - ``make power-report``; ``runs/power_baseline.rst``; sign-off
       ``power``
   * - P2
     - Every macro clock pin toggles every cycle, and the views charge
       1.345 pJ an edge: 61.9 mW, while the macros are enabled in 1.5% to
       13% of the cycles.
     - high
     - Each macro clock runs behind its own clock gate, enabled by the
       macro's ``ce``, ``ren`` or ``wen``.
     - sign-off ``power``, ``equiv``, ``rtl``; ``make clock-gate-bench``
   * - P3
     - 2,712 flops have no clock gate and take 3.35 mW, most of them
       registers that load under an enable.
     - medium
     - Twelve register groups get gates enabled by the OR of their write
       conditions.
     - sign-off ``power``, ``bench``, ``equiv``; ``make equiv``; ``make
       clock-gate-bench`` and its self-test
   * - P4
     - With the RTL's ICGx1 on each macro clock, the macros came 150 to
       190 ps late at SS after the tree (over 200 ps into 25 fF), setup
       missed by 131 ps and hold repair took 7,145 buffers. Hung directly
       on the tree, the stronger gate's 6 fF clock pin made nearby leaves
       80 ps late.
     - high
     - The tree step makes each macro's gates ICGx8DC beside its pins,
       driven by a buffer from two levels above the nearest ungated leaf.
     - ``make cts`` clock report; sign-off ``clocks`` and ``slack``;
       ``make clock-check``
   * - P5
     - The coefficient pins ended two tracks short of the notch edges and
       needed an ECO, whose router check had to accept 166 markers where
       the pins met the notch obstruction.
     - medium
     - On M4 to M7 the notch obstruction starts 72 nm inside the notch, and
       the floorplan places the pins on the edges. The ECO stage and the
       ``[frozen]`` table are gone.
     - the router's marker report (``5_route_drc.rpt``, empty); sign-off
       ``routing`` and ``drc``; ``make check-floorplan-final`` with no edge
       tolerance and its self-test; ``make pin-trial``
   * - P6
     - The repair margins (hold 13 ps, setup 8 ps) were fitted on one
       layout.
     - low
     - The flow's correlation to sign-off was measured again on the new
       layout, and both margins are kept.
     - ``make rc-compare``; ``runs/correlation.rst``
   * - P7
     - The hand-off SDC counts output delays from the reference register's
       late arrival, which is kinder to the pipe than its early arrival.
     - medium
     - The path classes time every output group under the stricter reading
       too, and the integration notes give both.
     - ``make path-classes`` and its self-test; ``doc/integration.rst``
   * - P8
     - The integration notes gave no power at SS, where leakage is highest,
       for the pipe's power and drop budgets.
     - low
     - The notes give the block's power at TT and at SS 100 C, total and
       leakage.
     - ``make power-report`` (``scripts/power_corner.tcl``)
   * - D1
     - With the chain count fixed at 64, four lanes put about 308 flops on
       a core chain, and the stitch stops at its limit of 300.
     - high
     - The package derives the chain count from the lane count, 16 chains
       a lane and 16 for the shared logic: 64 at three lanes, 80 at four.
     - rdoq4's stitch (``scan_chains.tsv`` of ``make final CONFIG=rdoq4``);
       ``make scan-shift CONFIG=rdoq4`` on its final netlist
   * - D2
     - A netlist that is only equivalent can move the die side computed from
       it, shared margins fitted on rdoq4 would rebuild rdoq, and the
       record's 2% tolerance is wider than rdoq's slacks.
     - high
     - One RTL with a define for the lane count, settings fitted on rdoq4 in
       its own files (``flow/rdoq4.mk``, ``flow/rdoq4_route.mk``,
       ``mk/config_rdoq4.mk``), each configuration's die side fixed in its
       own file, and rdoq4's views under their own names.
     - ``make final`` of rdoq from scratch in a separate folder: netlist and
       final DEF hashes equal to release 1.2's, and sign-off's ``rebuilt``
       on the views built from it (``runs/rdoq4_trial_synthesis.rst``)
   * - D3
     - Insertion is budgeted but the mean arrival is not, and the
       reset-to-valid bounds lose slack one for one with it.
     - high
     - The tree's levels and wire are estimated from the sink count and the
       pin-to-corner distance beside release 1.2's tree; the reset bounds
       are a class of ``make place-classes`` and of ``make path-classes``;
       rdoq4's placement times rst_n from the expected mean arrival of
       300 ps (``RESET_BOUND_ARRIVAL_PS``). A double-width rule on the rst_n
       nets was tried and taken out.
     - the estimate against the tree and the path classes in
       ``runs/rdoq4_first_full_pass.rst`` (insertion 317.8 ps, mean
       279.8 ps, reset bounds +6.7 ps at SS)
   * - D4
     - Lanes 1 and 2 together in the corner square load it to about 0.75
       against about 0.49 in the legs, and the placer pulls them from their
       banks.
     - medium
     - The macro step budgets each square before placing, and lane 1
       straddles the corner's boundary with the west leg when the corner
       would carry over a quarter more than the legs.
     - the macro step's budget lines, ``make square-density`` and
       ``make place-classes`` on rdoq4's placements (densities 0.49, 0.53,
       0.49)
   * - D5
     - The locked bench prints no stall counts and sign-off's bench may not
       look inside the design.
     - medium
     - A bench of its own binds a checker into both crossbar copies, counts
       each lane's stalls by bank and cause, and fails on a stall behind the
       other lane of a copy.
     - ``make stall-bench`` and ``make stall-bench-selftest`` in both
       configurations
   * - C1
     - The reset bound counts the clock's mean arrival at the launch and not
       at the capture, so ``rst_n`` to ``dec_valid`` is held to about 150 ps
       from pin to port where one period less the 550 ps budget gives
       450 ps, and the interface promised no transfer at any edge where an
       asynchronous pin is low.
     - medium
     - The specification states the bound (a fall one period before an
       edge stops transfers from that edge on) and the pin-to-port figures;
       the interface says so; rdoq4 times ``rst_n`` from the clock's edge
       (``RESET_BOUND_AT_EDGE``); rdoq keeps the stricter reading until its
       next rebuild.
     - the path report before and after and the reset class of
       ``make path-classes CONFIG=rdoq4`` in ``runs/rdoq4_closure.rst``
   * - C2
     - Closure fixes in shared files (constraints, floorplan and macro
       steps, flow settings) would move rdoq, whose hashes were to be
       compared only in the release run.
     - high
     - Every change sits under a setting that only rdoq4 gives; rdoq is
       rebuilt from scratch and compared after the shared files change.
     - rdoq's netlist and final DEF sha256 against release 1.2's before the
       record run (``runs/rdoq4_closure.rst``) and in the release run
   * - C3
     - The hashes were reproduced at ``THREADS=8`` only, and a release run at
       another count might not give them.
     - medium
     - Each configuration's release runs at its recorded thread count, on
       cores given by affinity or one after the other.
     - the thread counts and hashes of the release record; rdoq4's closure
       layout came out the same at six and eight threads
   * - C4
     - One DRC window table serves both configurations, and rdoq4's draws
       would overwrite release 1.2's.
     - low
     - rdoq4 draws into its own build folder (``make drc-draws``) and
       writes its own table and the list of the L's windows that no draw
       reached.
     - ``runs/drc_windows.tsv`` unchanged; ``runs/rdoq4_drc_windows.tsv``
       and ``runs/rdoq4_drc_undrawn.tsv``
   * - C5
     - ``rebuilt`` matches a pattern's files by name, so rdoq4's committed
       views, named ``rdoq4_*``, would not pair with the built ``rdoq_*``.
     - medium
     - One ``rebuilt`` entry a view in ``signoff/rdoq4.toml``.
     - ``signoff run signoff/rdoq4.toml --only rebuilt`` (8 of 8) before the
       record run

Release 1.4 faults
------------------

Release 1.3 was read against the interface note, the specification and the
requirements, and the four faults below went into release 1.4 in both
configurations. Each bench test failed on release 1.3's RTL in both
configurations and passes on release 1.4's (sign-off's bench runs).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A scan table that puts a context neighbour at a lower scan index (DC,
       then reverse raster) makes a block's record depend on the block
       before, because the walk's level map kept the earlier block's levels.
     - high
     - A neighbour at a lower scan index counts as 0, as AV1 codes levels in
       reverse scan order (interface note, Scan order and contexts, and the
       reference model). The map clears in reset and when index 0 leaves the
       product stage. No AV1 scan changes.
     - ``scan_order`` (seed 3 run): each block after a zero block and after
       a checkerboard block, under three tables, against the model
   * - F2
     - Admission was predicted open loop. After an output stall, with beats
       offered with gaps, or with a 4x4 block's rows holding back an 8x8
       block's column pass, records left up to 266, 164 and 124 cycles after
       their last beat, against 120.
     - high
     - The front end follows the lanes: a first beat waits for every lane's
       last column of the block before, the counts hold while the
       comparator or output stage is held back, and a block's walk end
       follows its own beats (specification, Admission control).
     - ``admission_stall`` (seed 5), ``admission_gaps`` (seed 11) and
       ``admission_follow`` (seed 4), each record judged against 120 cycles,
       worst 109 cycles in each after the fix; ``scan_order`` (seed 3) also
       judges a saturated 2D stream under a table with column 0 at the
       highest scan indices, worst 118 cycles
   * - F3
     - A ring reset inside a core reset dropped a write taken 30 ring cycles
       before it, whose frame had come back done.
     - high
     - The node keeps its FIFO through a ring reset that begins while the
       core is held, and performs the operations after the core reset; at
       power-up both resets rise together and the FIFO empties (interface
       note, Resets).
     - ``reset_nested`` (seed 9 run): the ring reset inside the core reset
       and over its release, with one and two writes held, each read back
   * - F4
     - ``scan_en`` was held constant in both modes, so its tree to every
       scan enable and clock-gate test enable was timed in neither, and the
       hand-off models gave it a capacitance only.
     - medium
     - Mode ``shift`` times ``scan_en`` against ``clk`` with 8 ns outside the
       block (specification, Timing), and the models carry its setup and
       hold arcs.
     - ``make scan-en-report`` before and after; sign-off's port budget
       row; ``make handoff-liberty-check`` and its self-test

Release 1.5 fault
-----------------

Release 1.4 was read against the same documents in both configurations, and
the fault below went into release 1.5. Its test failed on release 1.4's RTL
in both configurations and passes on release 1.5's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F5
     - A ring reset that began in the first few ring cycles after a core
       reset ended, while the writes that had waited through the core reset
       were being performed, dropped the one still waiting, although its
       frame had come back done 50 ring cycles before.
     - high
     - Each FIFO entry in use during a core reset is marked until it is
       performed, and a ring reset that begins while an entry is marked
       keeps the FIFO as one inside the core reset does (specification,
       Clocks and resets; interface note, Resets).
     - ``reset_release`` (seed 9 run): two writes held through a core reset,
       the ring reset falling 3 ring cycles before to 12 after the core
       reset's release, both words read back at each point

Release 1.6 fault
-----------------

Release 1.5 was read against the same documents in both configurations, and
the fault below went into release 1.6. Its test failed on release 1.5's RTL
in both configurations and passes on release 1.6's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F6
     - After a core reset in which a write and a read waited, read frames at
       a spacing of 8 or 9 ring cycles, the first 4 or 5 ring cycles after
       ``rst_n`` rose, came back done with no valid result for as long as
       the traffic lasted: each read completed only after the next read
       frame's payload had passed, when a later read was already taken.
     - high
     - A read frame holds back a completing read only while it sends a
       valid result from the node's shadow copy, which it can do only when
       no read is outstanding; a frame without a valid result holds nothing.
       From 12 ring cycles after the rise each read frame carries the read
       before it (specification, Clocks and resets; interface note, Resets).
     - ``reset_reads`` (seed 6 run): the first read frame 0 to 12 ring
       cycles after the rise, spacings 8 and 9, with and without a ring
       reset inside the core reset, each read frame's payload checked
       against the read before it
