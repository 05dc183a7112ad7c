Trial synthesis of rdoq4
========================

rdoq4 is the same RTL as release 1.2 with ``LANES = 4`` (define
``RDOQ_LANES=4``), which gives 80 scan chains and 20 macros: eight rate
banks, eight buffers and four scan tables. We synthesized it with the
release settings (slow corner, LVT, RVT and SLVT, registers kept, the
functional constraints) by ``make synth CONFIG=rdoq4`` on ``ca3e7cf``, and
compared it with the three-lane netlist of release 1.2 from the same
command (``make synth``, the netlist that release 1.2 signed off).

.. list-table::
   :header-rows: 1

   * - Figure
     - rdoq (three lanes)
     - rdoq4 (four lanes)
   * - Standard cells
     - 104,179
     - 135,860
   * - Registers
     - 15,347
     - 19,750
   * - Clock gates
     - 280
     - 353
   * - Cell area
     - 14,224.6 um2
     - 18,503.7 um2
   * - Macros
     - 17, 7,286.0 um2
     - 20, 7,842.0 um2
   * - Worst slack before layout (ideal clocks, fan-out wires, no repair)
     - -316.4 ps
     - -242.4 ps

The fourth lane adds 31,681 cells, 30.4% of the three-lane count, and the
shared units hardly move. ``logic_cells`` is judged against 1.5 times the
planned 100,000, so 135,860 stays 14,140 below that ceiling. The planned
size of rdoq4 in the specification's Size section is now this netlist's.

By unit
-------

Registers, clock gates and macros keep their hierarchical names in the
netlist, and the flattened logic does not, so ``make unit-table`` counts
each logic cell for the unit of the nearest register, clock gate or macro
that its output reaches. The lane figures are the mean of the lanes.
Each cell gives the three-lane figure, then the four-lane one.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Clock gates
     - Cell area (um2)
   * - ``rdoq_transform`` (a lane)
     - 18,087 / 18,165
     - 2,814 / 2,814
     - 50 / 50
     - 2,457.5 / 2,456.4
   * - ``rdoq_trellis`` (a lane)
     - 10,509 / 10,329
     - 1,082 / 1,082
     - 9 / 9
     - 1,400.1 / 1,387.0
   * - ``rdoq_context`` (a lane)
     - 2,635 / 2,605
     - 481 / 481
     - 9 / 9
     - 365.1 / 363.3
   * - coefficient buffer wrapper (a lane)
     - 355 / 357
     - 0 / 0
     - 2 / 2
     - 37.9 / 37.8
   * - transpose buffer wrapper (a lane)
     - 309 / 320
     - 0 / 0
     - 2 / 2
     - 36.8 / 37.8
   * - scan table wrapper (a lane)
     - 25 / 19
     - 0 / 0
     - 1 / 1
     - 2.0 / 1.6
   * - lane registers outside units (a lane)
     - 24 / 23
     - 7 / 7
     - 0 / 0
     - 3.3 / 3.2
   * - ``rdoq_output``
     - 3,083 / 3,006
     - 364 / 367
     - 5 / 5
     - 419.2 / 420.6
   * - ``rdoq_config``
     - 1,682 / 1,682
     - 767 / 767
     - 40 / 40
     - 331.6 / 331.6
   * - ``rdoq_compare``
     - 1,092 / 1,333
     - 230 / 233
     - 4 / 4
     - 166.6 / 195.1
   * - ``rdoq_front``
     - 768 / 788
     - 278 / 288
     - 2 / 2
     - 129.0 / 132.5
   * - ``rdoq_ring``
     - 680 / 691
     - 263 / 263
     - 2 / 2
     - 123.6 / 124.3
   * - ``rdoq_rate_xbar`` copy A
     - 272 / 260
     - 9 / 9
     - 4 / 4
     - 27.5 / 26.4
   * - ``rdoq_rate_xbar`` copy B
     - 168 / 211
     - 2 / 5
     - 4 / 4
     - 18.2 / 24.4
   * - registers of the top (broadcast and credit stages)
     - 311 / 309
     - 276 / 276
     - 0 / 0
     - 82.7 / 82.4
   * - logic reaching only output ports
     - 282 / 296
     - 0 / 0
     - 0 / 0
     - 16.3 / 15.8
   * - reset synchronizers (three)
     - 11 / 11
     - 6 / 6
     - 0 / 0
     - 2.0 / 2.0

A lane holds about 33,000 cells and 4,300 um2 in either configuration,
and the shared logic about 1,350 um2. This estimate sets the square
budgets of the floorplan (``runs/rdoq4_first_full_pass.rst``).

Unchanged release
-----------------

The define is the only difference between the configurations. With it
absent, ``make final`` from scratch in a separate build folder on the
files of ``fa8c01a`` gave a netlist of sha256 ``486bb76c...`` and a final
DEF of sha256 ``1906869b...``, both equal to release 1.2's, so the
release's cells and connections are untouched (review finding D2). The
views that ``make handoff`` built from that folder equal the committed
ones byte for byte, and ``signoff run signoff/rdoq.toml --only rebuilt -D
build=FOLDER`` passed 8 of 8.
