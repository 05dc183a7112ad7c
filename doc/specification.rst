Darjeeling-RDOQ specification
=============================

Darjeeling-RDOQ picks the transform type and the quantized levels of each
residual block in one encoder pipe. It runs ``LANES`` candidate types side by
side, each through an AV1 forward transform, a hard-decision quantizer and a
two-state level trellis, and keeps the candidate with the lowest distortion
plus lambda times rate. It sits between residual generation and the entropy
coder, and sends the winner's dequantized coefficients to reconstruction.

The block is built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C
with 5% OCV, as one flat level with 17 SRAM macros in an L-shaped outline.
What is seen at the ports, and the arithmetic behind every output bit, is in
the interface note (``doc/interface.rst``). This note covers how the engine is
built: units, memories, schedule, clocks, floorplan and power, with the sizes
and margins derived.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Job
   * - Front end
     - ``rdoq_front``
     - 1
     - port registers, block framing, sideband capture, step read, admission
       control, broadcast to the lanes
   * - Transform
     - ``rdoq_transform`` with ``rdoq_row_pass``, ``rdoq_kernel``,
       ``rdoq_col_pass``, ``rdoq_quant``
     - per lane
     - row pass, transpose, column pass, coefficient records
   * - Walk
     - ``rdoq_context``
     - per lane
     - reverse scan walk, hard levels, hard EOB, sum of squares, contexts,
       rate requests
   * - Trellis
     - ``rdoq_trellis``
     - per lane
     - two-state recursion, level words, lane report
   * - Rate crossbar
     - ``rdoq_rate_xbar``
     - 2
     - four rate banks each, arbitration and read select
   * - Comparator
     - ``rdoq_compare``
     - 1
     - winner, decision record
   * - Output
     - ``rdoq_output``
     - 1
     - level and coefficient streams
   * - Ring node
     - ``rdoq_ring``
     - 1
     - frames, holding FIFO, ``ring_clk`` side of the crossing
   * - Configuration
     - ``rdoq_config``
     - 1
     - ``clk`` side of the crossing, registers, table writes and reads

SRAMs, clock gates and synchronizers sit behind wrappers
(``rdoq_sram_rate``, ``rdoq_sram_buffer``, ``rdoq_sram_scan``,
``rdoq_clock_gate``, ``rdoq_sync``, ``rdoq_reset_sync``).

Size
----

The plan put the engine at about 50,000 cells with four lanes. The first
synthesis with four lanes gave 156,133 cells, so the lane count, which the
requirements allow from 3 to 5, is 3: every count in that range is above
50,000, and three lanes come nearest. After the units were reworked, each
unit alone synthesizes as below (slow corner, LVT, RVT and SLVT, registers
kept, a 1 ns clock):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Count
   * - ``rdoq_transform`` (kernel, row and column passes, records)
     - 18,928
     - 2,761
     - 3
   * - ``rdoq_trellis``
     - 9,986
     - 1,079
     - 3
   * - ``rdoq_context``
     - 2,758
     - 481
     - 3
   * - ``rdoq_output``
     - 2,970
     - 361
     - 1
   * - ``rdoq_config``
     - 2,176
     - 767
     - 1
   * - ``rdoq_compare``
     - 1,186
     - 226
     - 1
   * - ``rdoq_ring``
     - 991
     - 262
     - 1
   * - ``rdoq_front``
     - 861
     - 279
     - 1
   * - ``rdoq_rate_xbar``
     - 720
     - 9
     - 2

The whole engine synthesizes to about 104,000 cells and 14,200 um2 of cells
(CI run on ``192e588``), which is the planned size from here on. A lane holds
about 32,000 cells, most of them in the exact AV1 kernels and the trellis's
eight products a coefficient.

Data flow
---------

Beats enter the front end's port registers and are broadcast to every lane.
Lanes 0 and ``LANES-1`` stand far from the front end and receive the
broadcast, and return their column pulses, through one register stage in
the corner.

Each lane has one one-dimensional kernel, shared by rows and columns. A row
is ready every 2 cycles for 8x8 blocks and every cycle for 4x4 blocks, and
it cannot wait, because ``res_ready`` is controlled only at block starts. So
rows take the kernel first and columns use the free cycles. Row words (four
16-bit values) queue for the transpose buffer's write port, where a level
word from the trellis always wins. A row counts as landed once its words are
written.

Tile words are read as soon as their row has landed. Tile 1 (columns 4 to 7)
goes first and each tile's last column first, because the reverse scan needs
the bottom-right positions first. Columns leave the kernel as coefficient
records, three to a word, 3 words a column for 8x8 and 2 for 4x4, and each
word written sets a flag.

The walk visits every scan index of a block from the last to 0, one a cycle.
It reads the scan table (2D class), waits for the position's word to be
flagged, reads the record and recomputes the hard level. It keeps a two-bit
map of hard levels clipped to 3 for the block, the sum of squares and the
hard EOB. A context counts only neighbours at higher scan indices, which the
walk has already visited, and a neighbour at a lower scan index or outside
the block counts as 0. Every AV1 scan places the neighbours at higher scan
indices. The map is cleared in reset and when index 0 leaves the product
stage, so an entry that the block has not written yet reads 0 and never a
level of an earlier block. From the hard
EOB down, each index issues a rate read. The trellis input flops capture the
granted word one cycle after the grant, with the coefficient data pipelined
alongside. A lost grant freezes the six walk stages for the cycle (one clock
gate a stage), so the word read for the trellis is never overwritten.

The trellis computes the three candidate costs with two pipeline stages for
the squares and for the lambda-rate products, then the add, compare and select
on the state-1 cost in one cycle. State 0 costs nothing (no coefficient coded
yet), so one register carries the recursion, and the state-1 path is fixed by
its EOB index, the level at that index and the state-1 choice at every lower
index. The trellis therefore writes the state-1 choices into the level slot
as it goes and needs no traceback. The report carries the EOB and the level at
the EOB.

The comparator waits for every lane's report of a block and picks the least
cost. It pushes the record into the decision port and the winner into a
two-entry queue for the output stage, and hands the reports back at once, so a
lane's next walk never waits for the previous block's output. The losers'
level slots are freed then, and the winner's once the output stage has read
its last word. Slots are freed by number, since a lane can lose one block
while its previous win is still being read.

The output stage reads the winner's level words, puts in the EOB level and
the zeros above it, and multiplies by the step. A tile read of the
transform wins the transpose buffer's read port, because the next block's
latency depends on it, and the output stage reads a missed word again.

Kernel clock gate
~~~~~~~~~~~~~~~~~

Every register of the kernel, from the input register to the output
register, runs on one gated clock (``u_gate`` in ``rdoq_kernel``). The gate's
enable is the OR of the signals below, and an edge passes the gate only at
the end of a cycle in which the enable is high:

.. list-table::
   :header-rows: 1

   * - Signal
     - High while
   * - ``in_valid``
     - the row pass or the column pass offers a vector
   * - ``valid0``
     - the input register holds a vector, for both passes of an eight-point
       one
   * - ``valid1`` to ``valid4``
     - the registers after stages A, B, H and K hold a vector
   * - ``out_valid``
     - the output register holds a result
   * - ``rst``
     - the lane's reset is asserted

``scan_en`` drives the gate's test enable, so every edge passes in mode
``shift``.

In every other cycle the gate is closed and no register of the kernel
changes. Its users then see ``out_valid`` low and ``in_ready`` high, and
``out_data`` and ``out_tag`` hold the last result. The row pass and the
coefficient records take ``out_data`` and ``out_tag`` only with
``out_valid``, so nothing downstream depends on the gate.

The testbench judges the ports alone, and the gate changes none of them, so
a second testbench (``rdoq_gate_tb``) runs the same tests with a checker on
every kernel gate. In every cycle in mode ``func`` in which the engine
holds no block and ``rst_n`` has been high for more than 16 cycles, the
enable of every lane's kernel gate must be low. The engine holds no block
once every record, level beat and coefficient beat of the blocks sent has
left and no beat has been offered for 8 cycles.

Memories
--------

Figures are accesses per 8x8 block, whose period is 64 cycles. ``E`` is the
hard EOB.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Contents
     - Writes
     - Reads
   * - transpose buffer (per lane)
     - fakeregfile_64x64, 1R1W, 8.36 x 28 um
     - row words, 2 slots x 16; level words, 2 slots x 16
     - 16 + 16
     - 16 + 16 (winner only)
   * - coefficient buffer (per lane)
     - fakeregfile_64x64
     - records, 2 slots x 24
     - 24
     - 64 (the walk reads every index)
   * - scan table (per lane)
     - fakeram7_64x28, single port, 14.63 x 6 um
     - 2D scan positions and context offsets for 8x8 and 4x4
     - ring only
     - 64
   * - rate banks (8)
     - fakeram_256x64, single port, 16.72 x 42 um
     - level costs per size, plane and context, twice in each copy (128
       words a bank); step table (64 words a bank)
     - ring only
     - up to E per lane, one step read a block

No port exceeds 64 accesses a block. The coefficient buffer's read port reads
the same word up to three times, once per record, so the walk never waits for
a second port. The final levels go to the transpose buffer rather than the
coefficient buffer because the walk uses the coefficient buffer's read port in
every cycle of a block.

All macros have 218 ps access and 50 ps setup and hold, with a typical view
only, so timing derates them by 10%. Their pins lie on one vertical edge on M4,
so they are placed R0, MY, MX or R180.

Rate banks
~~~~~~~~~~

Copy A (``u_xbar_a``) serves lanes 0 to ``LANES_A - 1`` with ``LANES_A =
ceil(LANES/2)``, and copy B (``u_xbar_b``) the rest. Each rate word is held in
bank ``ctx[1:0]`` and in its partner ``ctx[1:0] xor 2`` of each copy. A bank
grants one access a cycle: ring access, then the step read, then the lanes in
round robin, and a lane whose bank is taken tries the partner. Two lanes of
one copy thus never stall each other. A lane stalls only when a ring access or
the step read takes one of its two banks in the same cycle as the other lane
takes the second, or when a ring write of the rate table takes both banks of
the pair, as every such write does to keep the copies equal.

Schedule
--------

Latency at ``E = 64`` without bank conflicts, from a block's last beat. The
first rows are the transform's schedule, and the last rows the records'
latency as the bench's latency run measures it (``+test=latency +seed=2``,
isolated blocks, every lane of one class):

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles after the last beat
   * - first coefficient word written (column 7, rows 6 and 7)
     - 14
   * - column 0's first word written
     - 35
   * - last coefficient word written
     - 37
   * - walk of 64 indices; the vertical class waits at scan index 56 for
       column 0
     - from 15 to about 79 (2D), about 92 (vertical)
   * - report, 12 cycles after index 0; comparison and decision port, 2
     -
   * - record, 2D / horizontal / vertical class
     - 97 / 96 / 108
   * - record, 4x4 block, 2D / horizontal / vertical class
     - 46 / 46 / 47

Of the fixed classes the vertical one is the slowest, because its reverse
scan needs row 7 of every column before it can go on, and column 0 comes
last. Under the 2D class the record depends on the host's table: 97 cycles
(46 for 4x4) with the AV1 zig-zag, and up to 117 (51) with a table whose
highest scan index lies in rows 0 to 2 of column 0, the last word written,
because the walk cannot end before that word plus the 63 indices after it.
Reverse raster gives 114 (49), and 300 random tables gave 102 to 117 (46 to
51), in a directed simulation outside the bench.

Admission control
~~~~~~~~~~~~~~~~~

Without it a saturated input queues blocks in the row and coefficient slots,
and a record leaves some 230 cycles after its last beat. The front end
predicts when each accepted block's walk ends and when the output stage frees
its level slot, and it follows the lanes where they fall behind the
prediction. A first beat is accepted only when all three of these hold:

- every lane has sent the pulse that its column pass gives when it issues the
  previous block's last column, so a block has its lanes' kernels to itself
  and the next block's rows never hold back its columns;
- the level slot of the block two before is freed within ``SLOT`` cycles;
- the block's predicted walk end, plus ``REPORT``, less its last beat, fits a
  window of 108 cycles.

The front end keeps four counts, each in cycles from now. ``F`` is the end of
the newest block's walk, set at a first beat to the later of ``ALONE`` and
``F + WALK``. Two counts hold the release of the last two blocks' level slots,
the newer set to the later of its walk end plus ``PUSH + READ`` and the
previous release plus ``READ``, because the output stage serves one winner at
a time. The fourth is the newest block's own walk end, set to ``ALONE``.
Every count falls by one a cycle, except that the walk and slot counts hold
while the comparator cannot push a record or the output stage fails to land a
level word (``sink_wait``, registered in the corner square), and the newest
block's own count holds in each cycle in which one of its beats is missing,
with the walk and its slot held alongside while they wait on that block
alone. So a backlog behind an output stall and beats that come with gaps both
move the prediction, and a first beat waits until it fits.

The constants are counted in the front end's cycles, and a walk ends when the
last lane issues scan index 0:

.. list-table::
   :header-rows: 1

   * - Constant
     - 8x8
     - 4x4
     - Meaning
   * - ``ALONE``
     - 108
     - 35
     - walk end of a lone block of the vertical class, the slowest, from its
       first beat at full rate
   * - ``WALK``
     - 64
     - 16
     - walk end after the walk before it ends, one index a cycle
   * - ``PUSH``
     - 13
     - 13
     - walk end to the record's push (report 12 cycles after index 0, and
       the comparator's register)
   * - ``READ``
     - 20
     - 8
     - push to the winner's slot release by an idle output stage, the level
       words plus 4
   * - ``REPORT``
     - 15
     - 15
     - walk end to the record as the latency counts it
   * - ``SLOT``
     - 18
     - 18
     - latest release of the slot of the block two before, from a first
       beat; an 8x8 block's first tile read comes 23 cycles after its first
       beat, and a lone 4x4 block's walk ends 17 cycles after a release

The window of 108 keeps 12 cycles of the 120 in hand. They cover bank
stalls by step reads and ring accesses, which the counts do not follow, and
a 2D block under a host table slower than the vertical class (see Schedule),
whose walk ends up to 9 cycles (4 for 4x4) after ``ALONE`` predicts. With
such a table and every lane 2D, saturated 8x8 streams gave records up to
118 cycles after their last beat, with one step read's stall in the walk. A lone 8x8
block of the vertical class fills it exactly (``108 + 15 - 15 = 108``). A
stream of 8x8 blocks is admitted every 66 cycles (the bench's ``workload``
run, both configurations). A stream of 4x4 blocks at full input rate was
admitted every 21 cycles for every class in both configurations, in a
directed simulation outside the bench. The requirements set no rate for 4x4
blocks.

Clocks and resets
-----------------

``clk`` drives one tree from its pin at the east end of the west leg's north
edge. The 23 macro clock pins (8 bank ``clk``, 6 ``wclk`` and 6 ``rclk`` of
the buffers, 3 scan table ``clk``) are leaves of the register tree and
balanced with the flops. Targets: insertion at most 350 ps and skew at most
80 ps over every core flop and macro clock pin at SS and at FF, and registers
at ports within 50 ps (5% of the period) of the clock's mean arrival.
Each macro clock pin is behind its own clock gate (see Clock gates). The
gates are taken off the net before the tree is built. Each macro then gets a
buffer of its own, fed from two levels above the nearest ungated leaf, that
drives its gates, and the gates become ICGx8DC (SLVT) and stand beside the
macro's pins, so that a gate takes a leaf buffer's place and its 25 fF load
lands at the depth of the flops. The RTL's ICGx1 takes over 200 ps into that
load at SS, and a gate hung on the tree directly slowed the leaves beside it
by up to 80 ps. The trunks from the pin to the far
legs run on M6 and M7 at double width and spacing. ``ring_clk`` has a small
tree for the ring node.

The domains cross at one place, the ring node's holding FIFO. A request toggle
goes from the ring side to the core side through a two-flop synchronizer, and
an acknowledge toggle comes back through another. The FIFO head is held stable
while its request is outstanding, and the read result is held stable from its
acknowledge to the next operation, so both are qualified by the synchronized
toggles. These paths are bounded with ``set_max_delay`` at one ``clk``
period. The node copies the result into a shadow register when the
acknowledge arrives, and a read frame to the node that carries a valid result
sends its payload from the shadow. A read that completes while such a payload
passes waits until it has passed, so that the shadow stays intact. A valid
result means that no read was outstanding at the frame's header, so only the
frame's own read can wait. A frame without a valid result sends zeros and
holds no operation, so reads that queued up behind a core reset each complete
as soon as their acknowledge arrives.

Each reset is asserted and released through its own two-flop synchronizer,
and every other flop resets synchronously. ``rst_n`` never reaches a flop's
data input except through its synchronizer, so a reset that arrives close to
an edge cannot leave a table write half-formed, and a clock gate's enable
changes only on the clock. ``res_ready`` and the three output valids are ANDed
with the raw ``rst_n`` at the pin, so they fall in the cycle that reset
arrives. A clock gate whose flops reset is enabled by its own enable or the
reset, so the flops see edges during reset. Gates in front of state that
survives reset (configuration registers, the FIFO's address and data) leave the
reset out of the enable, or reset would load them from whatever their inputs
hold.

The ``rst_n`` minimum of 8 cycles covers two synchronizer stages, the clock
gate's latch cycle and the reset edge itself, with margin. The ``ring_rst_n``
minimum of 4 ``ring_clk`` cycles covers the ring synchronizer and the FIFO
pointers. The ring reset also passes a synchronizer into ``clk`` to clear the
core side of the handshake, which takes 2 ``clk`` cycles, far less. The core
side's acknowledge is not touched by ``rst_n``, and it toggles only when an
operation is performed.

The ring node also takes ``rst_n`` through a synchronizer of its own into
``ring_clk`` (``u_rst_core_ring``). Each FIFO entry that is in use while that
copy shows the core held is marked (``waited0``, ``waited1``), and the mark
stays until the entry is performed and freed. A ring reset that begins while
the copy shows the core held, or while an entry is marked, clears the
handshake on both sides but keeps the FIFO's entries and pointers, and a
write whose payload is still arriving completes. The operations that waited
are performed one at a time over several ``ring_clk`` cycles after the core
reset, each with its request and acknowledge crossing, and the marks cover a
ring reset that begins among them. The kept entries are issued again
3 ``ring_clk`` cycles after the ring reset ends, or when the core reset ends
if that is sooner, so a core reset delays ring operations and never loses
them. An entry whose operation the core had already performed when the ring
reset began is issued again, which repeats a write or a read with the same
result. A ring reset that begins with the core running and no entry marked
empties the FIFO. At power-up the FIFO holds arbitrary state that
cannot be told apart from entries kept through a ring reset inside a long
core reset. Entries kept through a ring reset are therefore dropped when the
two synchronized resets end within two ``ring_clk`` cycles of each other,
which is how the host releases them at power-up (the interface note's
Resets).

Clock gates
~~~~~~~~~~~

Every macro clock pin, and every larger group of registers that loads under
an enable, runs behind a ``rdoq_clock_gate`` of its own. A register group's
gate is enabled by the OR of every condition under which one of its
registers is written, so the registers hold the same values as they would on
``clk``. A register whose own condition equals its gate's enable loads on
every edge of the gated clock, and the others keep their conditions. Plain
pipelines, which load on every edge, stay on ``clk``. A macro's ``ce``,
``ren`` and ``wen`` pins also enable its gate, so its read data hold the
last word read until the next read, where the ungated models give unknown
data.

The table lists these gates. The kernel's and the walk stages' gates are
described under Data flow. The walk's level map and hard EOB flag load under
the same condition as its request stage and share that stage's gate
(``u_request_gate``), whose enable also takes the lane's reset, so that the
map clears in reset. The number of the coefficient slot that the walk
releases shares the product stage's gate (``u_prod_gate``) in the same way.
Lane paths start with ``gen_lane[*].u_lane`` and bank paths with
``u_xbar_a`` or ``u_xbar_b``. The last column tells whether a gate may open
while the engine holds no block, as defined for the kernel gate.

.. list-table::
   :header-rows: 1

   * - Instance
     - Enable
     - Open in normal operation
     - Open with no block held
   * - ``u_transpose.u_read_gate``
     - ``ren``
     - in a cycle when the transpose buffer is read, by a tile read or by a
       level word read of the output stage
     - no
   * - ``u_transpose.u_write_gate``
     - ``wen``
     - in a cycle when a row word or a level word is written
     - no
   * - ``u_coefbuf.u_read_gate``
     - ``ren``
     - in a cycle when the walk reads a record word
     - no
   * - ``u_coefbuf.u_write_gate``
     - ``wen``
     - in a cycle when a record word is written
     - no
   * - ``u_scan.u_access_gate``
     - ``ce``
     - in a cycle when the walk reads the scan table, or a ring operation
       reads or writes it
     - yes, for ring operations (writes in every lane, reads in lane 0)
   * - ``u_bank[0-3].u_access_gate``
     - ``ce``
     - in a cycle when the bank is granted to a lane, to the step read or to
       a ring operation
     - yes, for ring operations (writes in both copies, reads in copy A)
   * - ``u_front.u_block_gate``
     - ``block_start``
     - in the cycle a block's first beat leaves the port registers
     - no
   * - ``u_front.u_step_gate``
     - ``step_granted``
     - in the cycle after the step read is granted
     - no
   * - ``u_config.u_result_gate``
     - ``config_read | read_done``
     - in the cycle a ring read of a configuration register starts, and in
       the cycle a table read takes its data
     - yes, for ring reads
   * - ``u_transform.u_row_pass.u_block_gate``
     - ``beat_valid && beat_first``
     - in the cycle a block's first beat reaches the lane
     - no
   * - ``u_transform.u_row_pass.u_half_row_gate``
     - ``beat_valid && beat_size && !beat_index[0]``
     - in the cycle of an even beat of an 8x8 block
     - no
   * - ``u_transform.u_row_pass.u_landed_gate``
     - ``(beat_valid && beat_first) || pop``
     - at a block's first beat, and in a cycle when a row word leaves the
       write queue
     - no
   * - ``u_transform.u_row_pass.u_skid_gate``
     - ``skid_push | skid_pop``
     - in a cycle when a row enters or leaves the skid
     - no
   * - ``u_transform.u_quant.u_written_gate``
     - ``rst | cs_release | cw_en``
     - in reset, in a cycle when a record word is written, and when the walk
       releases a coefficient slot
     - no
   * - ``u_transform.u_quant.u_descriptor_gate``
     - ``alloc``
     - in the cycle the column pass takes a coefficient slot
     - no
   * - ``u_context.u_walk_gate``
     - ``start | issue``
     - at a walk's start, and in a cycle when the walk issues a scan index
     - no
   * - ``u_context.u_held_gate``
     - ``table_valid & ~table_held & ~table_move``
     - in the first cycle that a position read from the scan table waits
     - no
   * - ``u_context.u_record_gate``
     - ``read_fresh & hold``
     - in the cycle after a record read, if a lost grant holds the walk
     - no

Each of these gates is open throughout scan shift, because ``scan_en``
drives its test enable.

Modes and scan
--------------

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0. Mode ``shift`` holds
``scan_mode`` at 1, runs both clocks at 10 ns on the same edges and times
``scan_en`` against ``clk`` like a data input. Every flop is a scan flop (SDFHx1,
with an inverting output), in separate chains for ``ring_clk`` (chain 0) and
``clk`` (chains 1 to 63 with three lanes), at most 300 flops a chain, stitched by location after
global placement. The reset synchronizers stay out of the chains, and no chain
ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their
test enable. ``scan_mode`` bypasses the reset synchronizers.

Floorplan
---------

The outline is an L: a square of side ``S`` without its north-east quarter,
which the pipe floorplan gives to reconstruction. The notch carries placement
and routing blockages on every layer and no power straps.

.. code-block:: text

    y=S  +------------------+
         | ring, clk, scan  |
         | bank band A      |     notch: reconstruction
         | lane 0           |
    y=h  |                  +------coef pins-------------+
         | front   lane 1   | bank band B      lane 2    |
         | end              |                            |
         |    compare, output                            |
    y=0  +-------lvl pins---+----------------------------+
        x=0                x=h                          x=S

- Each square holds one lane. Copy A (banks of ``u_xbar_a``) and lane 0 fill
  the west leg above the corner, and copy B and lane 2 the south leg. Each copy
  is a 2x2 band of banks in facing pairs, pins toward a channel that holds the
  crossbar, so that the bank-to-lane wire stays short. A 2x2 band is 84 um
  high and fits either leg.
- Lane 1, which copy A also serves, stands in the corner square against the
  open end of band A's channel. The corner square also holds the front end
  against the west pins, and the comparator and output stage toward the inner
  corner, between the level pins on the south edge and the coefficient pins
  on the notch edges.
- Each lane's three macros stand beside its datapath, pins inward. Macros
  stand flush with pin-free outer edges and obstruct M1 to M4 only.
- Pins: residual and decision on the west edge, levels on the south edge under
  the corner square, coefficients on the two notch edges, ring, clocks, resets
  and scan on the north edge of the west leg.
- The coefficient pins end on the notch edges. The notch is blocked on every
  layer for the block's own router, and on the pins' layers (M4 to M7) its
  obstruction starts 72 nm inside the notch, the wide-metal spacing that the
  router keeps from an obstruction, so that the pins meet no marker. No wire
  fits in that strip. The abstract leaves the notch open for the pipe.
- Size. With three lanes the macros take 7,286 um2 (8 x 702.2, 6 x 234.1,
  3 x 87.8). With ``A_c`` the synthesized cell area, the L's core is
  ``(A_c + 7,286) / 0.54`` at the starting utilization of 54%, and ``S`` is the
  side of a square of four thirds of that, rounded up to 1.08 um so that
  ``h = S/2`` falls on a row boundary. The outline is frozen with the RTL.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and each such change is listed in the run
records with that reason.

The frozen RTL synthesizes to 103,831 cells with 14,156.7 um2 of cell area
(``make synth``), and its 17 macros take 7,285.7 um2. At the starting
utilization of 54% the L's core needs (14,156.7 + 7,285.7) / 0.54 =
39,708 um2, and the outline that follows, as ``make floorplan`` draws it, is:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, the bounding square
     - 231.12 um x 231.12 um, 53,416.5 um2 (sign-off's ``die_area_um2``)
   * - Core
     - the die itself: no core margin; the rows fill 231.12 um x 230.31 um
   * - L (the square without its north-east quarter of 115.56 um x 115.56 um)
     - 40,062.3 um2
   * - Starting utilization of the L
     - 53.5%

The die's area, 53,416.5 um2, is the goal on ``die_area_um2`` that joins the
limits with the freeze.

Four-lane derivative
~~~~~~~~~~~~~~~~~~~~

rdoq4 is the same RTL with ``LANES = 4``, set by the define ``RDOQ_LANES``
that its design file and its bench both carry. It keeps the top and cell
name ``rdoq``, the clocks, modes, resets and port prefixes, and
``res_tx_type`` grows to 16 bits. Its chains follow the lane count (chains 1
to 79 for ``clk``), and its 20 macros take 7,841.6 um2 (8 x 702.2, 8 x 234.1,
4 x 87.8).

The four-lane netlist synthesizes to 135,860 cells with 18,503.7 um2 of cell
area (``make synth CONFIG=rdoq4``), which is rdoq4's planned size. By the
Size rule its L needs (18,503.9 + 7,841.7) / 0.54 = 48,788 um2, and the
outline of its first full pass is:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, the bounding square
     - 255.96 um x 255.96 um, 65,515.5 um2
   * - L (the square without its north-east quarter of 127.98 um x 127.98 um)
     - 49,136.6 um2
   * - Starting utilization of the L
     - 53.6%

The floorplan is rdoq's with a second lane on each copy. Lane 3, the last
lane of copy B, takes lane 2's place in the south leg, and lane 2 leans on
band B's first column in the corner square. The macro step budgets each
square before placing, each lane's logic taken from the cell area by its
share of the registers. With lanes 1 and 2 both in the corner it would
carry 0.73 against 0.34 in the legs, so lane 1 straddles the corner's
boundary with the west leg instead: its macros stand east of band A,
centred on that boundary, pins east. The budgets are then 0.52 in the west
leg and 0.57 in the corner. The straddling stack lines up its pin faces, so
that the scan table, 6.27 um wider than the buffers, stands out on the back:
stacked on its back edge, as in the first full pass, the table stood out
under the buffers' pin face, and the transpose buffer's outputs, which run
south past it to the lane's logic, could cross it only above its first four
layers, where one gcell edge of M7 ended over capacity.

rdoq4 times the ``rst_n`` bound from the clock's edge at the pin (Timing,
Reset bound), and its placement ends with a setup repair on placement's wire
estimate: placement itself sizes no gate, and the deep kernel and trellis
paths left it 40 to 70 ps short at SS with ideal clocks, by an amount that
moved by tens of picoseconds with small changes to the floorplan.

Power
-----

VDD and VSS use the cells' M1 rails with followpins, straps on M8 and M9, and
via stacks down to the rails and to the macros' M4 pins. The M8 straps lie
midway between two rails; every stack keeps to three columns of cuts, and
each rail via's M2 pad reaches 15 nm past its last V1 cut (the grid's DRC
causes and fixes are in the run record of the second full pass). Signals route on M1
to M7. The supply pins are the M9 straps. Static drop is held at 3% a rail
with 3 mW a rate bank, 2 mW a buffer and 1 mW a scan table, 39 mW of macros in
all. RVT is the base flavour, with LVT and SLVT for timing, and SLVT stays at
or under 32% of cells.

Timing
------

The critical paths, by the plan:

- rate bank read into the trellis input flops: 218 ps access, 10% derate,
  wire out of the bank channel, a four-way select;
- bank address and grant: lane request flops, arbitration and the bank
  address mux, into 50 ps of setup;
- the 48-bit add, compare and select of the trellis;
- the lambda-rate products and the squares, two stages each;
- the broadcast to the far lanes, cut by the corner stage.

Synthesis keeps every register, so each far lane has its own copy of the
corner stage, placed between the front end and its lane. The stage's one-bit
signals are packed vectors, one bit a lane, because an unpacked array of
single bits is numbered in opposite orders by synthesis and by sign-off's
RTL reader, which then pairs lane 0's registers with lane 2's.

Port budgets are the outside delays of the interface note's ports, counted
from the mean clock arrival at our registers: 400 ps on residuals, 550 ps on
the decision port, 500 ps on levels, 350 ps on coefficients and 4 ns on the
ring. Each input enters a register, and each output leaves one, except the
four handshake outputs that pass the reset AND and the three ready inputs
that drive one level of logic into their port register's enable.

In mode ``shift`` the data and scan ports have 4 ns of the 10 ns cycle
outside the block, and ``scan_en`` has 8 ns, with a minimum of 0. At the chip
``scan_en`` passes a tree of its own to every block, so it takes more of the
cycle outside. Inside, the stitch builds a tree by location to 15,621 enables
in rdoq (15,341 scan flops and 280 clock-gate test enables), BUFx4 at a
fanout of 20 in four levels. On rdoq's placed layout (``make scan-en-report``
before the release 1.4 layout) the latest enable arrives 925.5 ps after the
pin at SS. With 73 ps of setup and 30 ps of
uncertainty the block needs about 1.03 ns, and the 2 ns left inside are about
twice that. The earliest enable arrives 270.7 ps after the pin at FF.

Reset bound
~~~~~~~~~~~

``rst_n`` is asynchronous, and besides its synchronizer it forces
``res_ready`` and the three output valids low at once (Clocks and resets).
Its bound is one ``clk`` period: a fall of ``rst_n`` at least 1000 ps before
an edge stops transfers from that edge on, and at an edge less than a period
after the fall a transfer may still take place. At the block this is a bound
from the pin to each gated port of the period less the port's output budget,
without clock latency: 450 ps to ``dec_valid``, 500 ps to ``lvl_valid``,
600 ps to ``res_ready`` and 650 ps to ``coef_valid``; the synchronizer's
inputs take the whole period. No delay could keep a stronger promise, such as
no transfer at any edge where ``rst_n`` is low, for a pin with no timing
relation to the clock.

The constraints give ``rst_n`` an input delay of 0 so that its paths are
clocked, and bound them with ``set_max_delay 1000 -ignore_clock_latency``.
Counted from the clock's mean arrival, as the data ports' delays are, the
timer keeps the reference register's arrival in the data arrival while the
capture side drops the output delay's reference, so the pin-to-port bound
shrinks by the mean arrival: in rdoq4's first full pass ``rst_n`` to
``dec_valid`` was held to 150.1 ps (450 less 299.9 ps of reference arrival
at SS) and met it with 6.7 ps to spare. rdoq4 counts the delay from the
clock's edge at the pin instead, as its make settings and its sign-off's
functional mode give the constraints (``RESET_BOUND_AT_EDGE``), which is the
bound above. rdoq keeps the stricter reading until its next rebuild: a
tighter bound is safe, and release 1.2's layout meets it.
