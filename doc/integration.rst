Integration notes
=================

These notes are for placing Darjeeling-RDOQ in an encoder pipe. The block is
routed and signed off as one flat level in an L, the 231.12 um bounding
square less its north-east quarter. The ports and their behaviour are in the
interface note, and the build in the specification. Figures below come from
rdoq's release 1.6 layout, signed off at ``e26c13a``: its release run (``make
signoff CONFIG=rdoq THREADS=8 SIGNOFF_ARGS=--release`` from a clean
checkout, ``runs/release_1.6.rst``), unless another run is named. Release 1.6
is a new layout of the mended RTL in the same outline, with the same pins and
macro placement as releases 1.1 to 1.5.

Four-lane derivative
--------------------

rdoq4 is the same RTL built with four lanes and 20 macros in an L of its
own, the 255.96 um bounding square less its north-east quarter. Its closure
layout was released in release 1.3 (``runs/rdoq4_closure.rst``,
``runs/release_1.3.rst``), and releases 1.4 to 1.6 lay it out again with
the repaired RTL (``runs/release_1.4.rst``, ``runs/release_1.5.rst``,
``runs/release_1.6.rst``). The rest of these notes are rdoq's
unless rdoq4 is named. Its ports are rdoq's with two differences: ``res_tx_type`` is 16 bits, four for each lane, and
``scan_in`` and ``scan_out`` are 80 bits.

``make handoff CONFIG=rdoq4`` writes the same views as rdoq's into
``build/rdoq4/handoff``, under the same file names; the committed ones take
rdoq4's names (``views/rdoq4.lef``, ``views/rdoq4_SS_max.lib`` and the
other five models, ``views/rdoq4_macro_clock.txt``). From the builds of
release 1.6 in the project's folder, which the release runs rebuilt byte for
byte:

.. list-table::
   :header-rows: 1

   * - View
     - rdoq
     - rdoq4
   * - routed database, DEF and GDS
     - 256.2, 154.5 and 167.5 MB
     - 355.7, 209.8 and 225.6 MB
   * - netlist with scan
     - 15.0 MB
     - 19.9 MB
   * - abstract
     - 98 kB
     - 106 kB
   * - timing, a late and an early model a corner
     - 1.0 MB each
     - 1.1 MB each
   * - parasitics, one file a corner
     - 210.8 MB each
     - 282.3 MB each
   * - constraints, one file a mode
     - 0.2 MB each
     - 0.3 MB each
   * - macro clock arrivals against their flops
     - 4 kB, 23 macro clock pins
     - 5 kB, 28 macro clock pins

rdoq4's abstract gives the L's corners (0, 0), (255.96, 0), (255.96,
127.98), (127.98, 127.98), (127.98, 255.96) and (0, 255.96) um in its
header, and its pins keep rdoq's edges, layers and order: 200 on the north
edge of the west leg (M5 and M7, the 32 further scan pins among them), 142
on the west edge (M4 and M6), 67 on the south edge under the corner square
(M5 and M7), and the coefficients on the notch's west edge at x = 127.98 um
(42, M4 and M6) and south edge at y = 127.98 um (41, M5 and M7), with 68 M9
straps each for VDD and VSS. ``make pin-trial CONFIG=rdoq4`` routed a small
top to every coefficient pin and both ends of every other interface with no
overflow, marker or open. Its hand-off SDC counts ``rst_n``'s delay from
the clock's edge at the pin (the specification's Timing section, Reset
bound). In its release 1.6 release run the comparison of its models with
the flat netlist and SPEF (``make handoff-liberty-check``) failed at SS on
one port slack: ``rst_n``'s setup slack reads 930.08 ps through the models
and 928.99 ps flat, 1.09 ps kinder than the flat timing, against the
check's 0.5 ps. Every other port slack and the 8 reset arcs at SS were
within 0.5 ps, and the run reported no verdict for TT and FF, whose checks
ran beside the failing one. The cause was not found; a top that times
``rst_n`` against rdoq4's SS models should allow 1.1 ps. Its power is
in the Power section below.

Both configurations keep the top module and cell name ``rdoq``, because one
RTL module serves both, with only the lane count set apart. A chip therefore
holds one of them: every pipe has one slot for the engine, both would be
modules and cells of the same name in one netlist and one set of libraries,
and the pipe's floorplan is drawn for one outline. The four-lane engine
evaluates four candidate types a block in place of three at the same rate.

Views
-----

``make handoff`` writes every view from the released layout into
``build/rdoq/handoff``. The small text views are also committed in
``views/``, and sign-off compares them with the ones just built. The large
ones are built only.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
   * - routed database, DEF and GDS
     - ``rdoq.odb``, ``rdoq.def``, ``rdoq.gds``
     - 256.2, 154.5 and 167.5 MB
   * - netlist with scan
     - ``rdoq.v``
     - 15.0 MB
   * - abstract
     - ``rdoq.lef`` (``views/rdoq.lef``)
     - 98 kB
   * - timing, a late and an early model a corner
     - ``lib/rdoq_SS_max.lib``, ``lib/rdoq_SS_min.lib``, ``_TT``, ``_FF`` (``views/``)
     - 1.0 MB each
   * - parasitics, one file a corner
     - ``spef/rdoq_SS.spef``, ``_TT``, ``_FF``
     - 210.8 MB each
   * - constraints, one file a mode
     - ``sdc/rdoq_func.sdc``, ``sdc/rdoq_shift.sdc``
     - 0.2 MB each
   * - macro clock arrivals against their flops
     - ``macro_clock.txt`` (``views/``)
     - 4 kB

The kit has one extraction rule set, so the three SPEF files are equal.

Each corner has a late model (``rdoq_SS_max.lib``) and an early model
(``rdoq_SS_min.lib``). Both are measured on the flat netlist and SPEF with
sign-off's derates, in a session that loads that corner alone, from the
functional constraints without ``set_driving_cell``. The late model holds the
latest clock-to-output delays and the early model the earliest, which
differed by 19 to 86 ps at the release 1.1 layout. The setup and hold constraints are the same in
both, because each already pairs the late data with the early capture clock
or the reverse. Clock uncertainty is left out, since the top's SDC adds its
own. The tables run over the clock pin's slew (0 to 80 ps), the data pin's
slew (0 to 320 ps) and the output load (1.25 to 80 fF), and the hand-off
SDC's zero slew and 10 fF load are points of every table. The models also
carry each input's capacitance, the clock pins' insertion range to the
registers as clock tree path arcs, and the resets' arcs.

A top reads both models of a corner and keeps its own derates off the
block's instance, because the models already hold sign-off's derates:

::

    read_liberty -max rdoq_SS_max.lib
    read_liberty -min rdoq_SS_min.lib
    # after the top's own set_timing_derate commands
    set_timing_derate -cell_delay -early 1.0 [get_cells u_rdoq]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_rdoq]
    set_timing_derate -cell_check -early 1.0 [get_cells u_rdoq]
    set_timing_derate -cell_check -late 1.0 [get_cells u_rdoq]

The top's derates then apply to its own cells and nets only. Derating the
instance as well would move the block's output slacks by about 20 ps at SS.
A top that reads the late model alone times output hold with the late
delays, which is optimistic by the difference given above.

``scan_en`` has setup and hold arcs related to ``clk``, measured in a session
of the shift mode at each corner, and every other pin's arcs are the
functional mode's. The shift mode times ``scan_en`` with 8 ns of the 10 ns
cycle outside the block and both clocks on the same edges, so the arcs also
cover its loads on ``ring_clk`` (chain 0 and the ring node's clock gates).
``make handoff-liberty-check`` compares ``scan_en``'s slack through the models
with the flat netlist in the shift mode too.

The resets' setup arcs hold the path and the register's margin without clock
latency, because the hand-off SDC bounds both resets with ``set_max_delay
-ignore_clock_latency``. A top that times the resets as ordinary clocked
inputs finds them pessimistic by the block's insertion delay.

``make handoff-liberty-check`` times both models of each corner in a small
top with the hand-off SDC, and compares every port's setup and hold slack
with the flat netlist and SPEF at the same corner, both with derates. It
fails above 0.5 ps. The resets' paths to the valid outputs are left out of
the slack comparison on both sides, because under their bound the timer
takes the output delay without its reference register's arrival, which a
top that holds the SDC's delays as numbers cannot do. Their arcs are
compared instead: each reset's latest and earliest delay from its pin to
every output that it reaches, through the models against the flat netlist,
within the same 0.5 ps, so that a top applies its own reading of the bound
to delays that match the block's. In rdoq's release 1.6 release run
every port slack and reset arc was within the check's 0.5 ps at SS, TT and FF, over
778 port slacks and 8 reset arcs a corner, and so were ``scan_en``'s two
slacks in the shift mode.

The flat timing takes the reference register's late clock arrival for
``-max`` port delays and its early arrival for ``-min`` ones, at outputs
too, and the check follows it. For the pipe's outputs that is the kinder
reading in both checks. Counted from the early arrival, an output's setup
required time comes earlier by the spread between the register's two
arrivals, and counted from the late arrival its hold required time comes
later by the same amount. This is a property of the hand-off SDC rather than
of the models. The path classes of rdoq's release 1.6 layout (``make
path-classes`` in its release run, with sign-off's parasitics) time every
output under both readings, with no credit for the clock path that the
register shares with the launching flop. That session picks the reference
register at each corner alone, and at SS its arrivals are 37.7 ps apart for
``clk`` and 23.5 ps for ``ring_clk``. The reset bounds to
``dec_valid``, ``lvl_valid`` and ``coef_valid`` take no reference arrival,
keep their slack and remain the worst setup paths of their groups.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Budget outside the block
     - Setup slack at SS, late arrival (ps)
     - Setup slack at SS, early arrival (ps)
     - Worst path from the reference register, early arrival (ps)
   * - decision
     - 550 ps
     - +33.3
     - +33.3
     - +156.8
   * - levels
     - 500 ps
     - +39.7
     - +39.7
     - +177.4
   * - coefficients
     - 350 ps
     - +195.4
     - +195.4
     - +343.6
   * - ring
     - 4 ns
     - +5,672.9
     - +5,649.3
     - +5,649.3

No output group would miss its budget under the stricter reading. Hold at
FF counted from the late arrival, 24.4 ps after the early one for ``clk``
and 12.2 ps for ``ring_clk``, stays positive too, and its least slack is
+33.3 ps at the decision outputs.

Placement in the pipe
---------------------

The abstract has the size of the bounding square. The kit defines no
OVERLAP layer, so the LEF cannot draw the L, and its header comment gives the
L's corners instead, read from the layout: (0, 0), (231.12, 0), (231.12,
115.56), (115.56, 115.56), (115.56, 231.12) and (0, 231.12) um. M1 to M8 are
obstructed over the L, with a clearing around each signal pin on its own
layer of one track pitch or the layer's 72 nm wide-metal spacing, whichever
is more. The notch carries no obstruction on any layer, because it belongs to
the pipe.

The pipe's floorplan must keep the notch for reconstruction:

- No cell of the pipe is placed over the L.
- The notch is left to reconstruction and the pipe's routes on every layer.
- A placer that takes the macro's bounding square as occupied also keeps
  cells out of the notch, so reconstruction is placed there as fixed and that
  overlap is excused in the pipe's placement checks. We have not tried this
  with a placer.

The pins are placed as the interface note's pin table gives them:
coefficients on the notch's west and south edges, levels on the south edge
under the corner square, residual and decision pins on the west edge, and
ring, clocks, resets and scan on the north edge of the west leg. The supply
pins are the M9 straps, 61 for VDD and 62 for VSS.

Every coefficient pin ends on the notch edge that it faces, M4 and M6 on the
west edge (x = 115.56 um) and M5 and M7 on the south edge (y = 115.56 um). A
wire reaches each pin from the notch on the pin's own layer and track, or
reconstruction's ports abut the pins at the edge. No via can land on a pin,
since the layers next to it are obstructed over the L. ``make pin-trial``
places the abstract in a small top, puts a buffer in the notch for each
coefficient pin in place of reconstruction, and routes those 83 nets and 16
nets to the pins at both ends of every other interface with the global and
detailed routers. On the release 1.1 abstract it ends with no overflow, no
marker and no open. On release 1.0's abstract, whose notch was obstructed on
every layer, global routing stops with an overflow of 2,271 tracks
(``make pin-trial-1.0``).

Clocks
------

``clk`` enters at the east end of the west leg's north edge and drives one
balanced tree. The block's own insertion from the pin to the registers is
about 254 ps at SS, 195 ps at TT and 163 ps at FF (sign-off's mean
arrival), the mean that the port budgets count from. The latest sink is at
296.2 ps at SS and 192.5 ps at FF by the clock judge, and skew over every
flop and macro clock pin is 31.4 ps by sign-off (31.4 ps at SS and 27.4 ps
at FF by the clock judge). The pipe's tree must deliver ``clk`` to the pin
so that the pipe's own registers at the block's ports meet the budgets
below, which means the pipe's registers should see the clock about 254 ps
(SS) after the block's pin does, or the difference must come out of the
port budgets.

Each of the 23 macro clock pins runs behind a clock gate of its own, which
stands beside the macro and is driven from the tree. The pins arrive from
4 ps before to 9 ps after the mean of the flops that talk to them at SS,
and from 0 to 13 ps after at FF, and the worst hold slack on those paths is
18.4 ps at FF (``views/macro_clock.txt``). That slack, and every slack of a
path through a macro pin, is an estimate, because the macros' only timing
view is typical (``tt_1.0_25.0``) and serves both corners with a 10% derate.
``ring_clk`` is asynchronous to ``clk`` and needs no balancing with it. Its
own tree reaches the ring node's registers in about 153 ps at SS and 97 ps
at FF (sign-off's mean arrival; the latest at 165.1 ps and 106.8 ps).

Boundary timing
---------------

The budgets are the outside delays of the interface note's ports, counted
from the mean clock arrival at the block's registers. Setup is met with the
slack below at SS, and hold at FF. Hold at the boundary assumes the pipe's
registers are clocked at the block's mean arrival. A pipe register clocked
later than that by more than the hold slack of its port would miss hold.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
   * - residual ports
     - 400 ps
     - +116.9
     - +17.0
   * - decision outputs
     - 550 ps
     - +33.3
     - +26.9
   * - level outputs
     - 500 ps
     - +39.7
     - +43.2
   * - coefficient outputs
     - 350 ps
     - +195.4
     - +25.7
   * - ring
     - 4 ns of the 10 ns ``ring_clk`` cycle
     - +4,909.2
     - +15.6

The residual inputs' hold slack at FF is +17.0 ps (``res_data[31]`` into
the front end's port register), so the pipe's registers that drive them may
be clocked at most 17.0 ps after the block's mean arrival at FF. The figures
are the path classes' (``make path-classes`` in rdoq's release 1.6 release
run). Each interface's hold figure is its worst port, the ready
inputs for the three output interfaces.
The residual ports' setup figure is ``rst_n`` to ``res_ready``, and the
decision, level and coefficient outputs' are the reset bounds to their
valids, which rdoq times from the clock's mean arrival.

Resets
------

Both resets are asynchronous at the pins and may be driven from any domain.
Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``ring_rst_n`` for at
least 4 ``ring_clk`` cycles, with both clocks running. Assert both together at
power-up and release them within one ``ring_clk`` cycle of each other, so that
the ring node empties its holding FIFO. At power-up, hold ``ring_rst_n`` low for at least 4 ``ring_clk``
cycles and at least as many as the ring has nodes, and let the host drop beats
that reach it before its first frame. An access offered in the first cycle
after a reset ends is held off and then taken, as the interface note states.

Ring
----

The ring input of each pipe's engine takes the previous engine's ring output,
and the host closes the loop. Frames need one idle cycle between them and at
least 8 ``ring_clk`` cycles between two frames to one engine. The host loads
the scan table, the rate words, the step words of every quantizer index in use
and the configuration registers after power-up, since none has a reset value,
and repeats every frame that comes back without its done bit.

Power
-----

The block draws 53.7 mW at TT on sign-off's workload run (rdoq's release
1.6 layout), of which 39 mW are the macros' locked figures, 6.5 mW the
macros' views and 8.2 mW the standard cells. Leakage is 2.53 mW at TT. At
SS, 0.63 V, 100 C, the same activity gives 15.3 mW before the locked macro
figures, 54.3 mW with them, of which 4.53 mW is leakage (2.34 mW in the
standard cells and 2.19 mW in the macros, whose typical view serves every
corner); ``make power-report`` gives the split by unit and clock gate.
Each of the eight pipes pays these figures once.

Static drop inside the block is 0.80% of VDD and 1.02% of VSS at TT, with
the grid fed on every M9 strap, against a budget of 3% a rail. The pipe's
grid must feed the M9 straps and keep its own drop within the remaining
2.20% (VDD) and 1.98% (VSS) of the supply.

Sign-off's workload leaves the core idle most of the time (48 blocks), so a
pipe budgets with the figures at the sustained rate. We take them over the
part of the same run in which the bench measures its rate, from the 9th
decision record to the last: 39 back-to-back 8x8 blocks in 2,574 cycles at
66.0 cycles a block. ``make pipe-power`` runs sign-off's
power and drop checks over that window (the study configurations
``signoff/rdoq_pipe.toml`` and ``signoff/rdoq4_pipe.toml``) and our own
sessions at TT and at SS, 0.63 V, 100 C. Figures in mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - rdoq, workload
     - rdoq, window
     - rdoq4, workload
     - rdoq4, window
   * - Window
     - whole run
     - 21,218.75 to 23,792.75 ns
     - whole run
     - 21,220.75 to 23,794.75 ns
   * - Total at TT
     - 53.7
     - 105.8
     - 62.3
     - 130.1
   * - Macros at TT (locked figures and views)
     - 45.5
     - 73.1
     - 52.3
     - 88.9
   * - Standard cells at TT
     - 8.2
     - 32.7
     - 10.0
     - 41.2
   * - Leakage at TT
     - 2.53
     - 2.46
     - 2.95
     - 2.89
   * - Total at SS 100 C
     - 54.3
     - 101.6
     - 62.8
     - 124.6
   * - Leakage at SS 100 C
     - 4.53
     - 4.06
     - 5.21
     - 4.73
   * - Static drop, VDD / VSS
     - 0.80% / 1.02%
     - 1.16% / 1.17%
     - 0.87% / 0.89%
     - 1.16% / 1.16%

The drop at the window's power is sign-off's own check run on that
window's activity, not a scaled figure: the window's extra power lies in
other places than the workload's, and scaling the workload's drop by the
power ratio would give 1.58% and 2.01% for rdoq. At the sustained rate the
pipe's grid must keep its own drop within 1.84% (VDD) and 1.83% (VSS) for
rdoq, and 1.84% and 1.84% for rdoq4. The window is one seed of dense 8x8
blocks with the ring idle, its activity comes from a zero-delay simulation,
so glitches are left out, and the locked macro figures do not follow
activity. Both configurations' figures are from sign-off's runs of their
release 1.6 layouts (``make power-report`` on the figure-check runs for the
split and SS, the release runs for the drop) and ``make pipe-power`` on the
same layouts.
