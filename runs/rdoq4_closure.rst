rdoq4 closure
=============

This record covers the closure of rdoq4, the four-lane configuration, from
its first full pass (``runs/rdoq4_first_full_pass.rst``, layout of
``fa8c01a``) to the layout of its record run, in the outline of the first
pass, which its locked limits now hold as a goal (die area at most
65,515.6 um2), and with the first pass's pin edges and order. The closure
layout was first built by ``make final CONFIG=rdoq4 THREADS=8`` on the
files of ``02ad584`` (final DEF sha256 ``7db727e5...``, netlist sha256
``c9addf0f...``, the trial netlist of the first pass unchanged). The record
run, ``make signoff CONFIG=rdoq4 SIGNOFF_ARGS=--record THREADS=8`` on
``f59a16c``, rebuilt it from an empty build folder; its layout inputs differ
from ``02ad584``'s only in a comment of the placement repair script, and
its routed DEF has the same sha256. The same layout had also come out of
two builds at six and eight threads, DEF for DEF at the tree step and at
routing.

Every change of the closure sits under a setting that only rdoq4 gives
(``mk/config_rdoq4.mk``, ``flow/rdoq4.mk``, ``signoff/rdoq4.toml``). The
shared files that changed read those settings and are otherwise as they
were, and rdoq, rebuilt from scratch on them, is still release 1.2 (see
`rdoq unchanged`_).

The routed layout of the record run, drawn by ``make picture CONFIG=rdoq4``
from its final DEF (``rdoq4_closure.png``; the notch is the filled square):

.. image:: rdoq4_closure.png

Reset bound
-----------

The constraints give ``rst_n`` an input delay of 0 and bound its paths with
``set_max_delay 1000 -ignore_clock_latency``. In the first pass the delay
counted from the clock's mean arrival (a reference register), like the data
ports'. Sign-off's path report of the worst setup path at SS
(``build/signoff/rdoq4/timing/func/SS/setup.rpt`` of the first pass's whole
run) reads:

.. code-block:: text

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: dec_valid (output port clocked by clk)
      ... clkbuf_0_clk ... clkbuf_leaf_7__020965_/Y
                0.0019    0.2999 ^ gen_lane[3]...prod_square_a[18]$_DFF_P_/CLK
                0.0000    0.2999 v input external delay
                0.0109    0.3108 v rst_n (in)
                ...
                0.0031    0.4433 v dec_valid (out)
                          0.4433   data arrival time
                1.0000    1.0000   max_delay
               -0.5500    0.4500   output external delay
                          0.4500   data required time
                          0.0067   slack (MET)

The launch side keeps the reference register's arrival, 299.9 ps, in the
data arrival; the capture side takes the bound and the output delay and
drops the same reference's arrival, since the bound ignores clock latency.
``rst_n`` to ``dec_valid`` was so held to 150.1 ps from pin to port
(143.4 ps used), where one period less the 550 ps output budget gives
450 ps. The specification now states the bound (Timing, Reset bound): a fall
of ``rst_n`` at least one period before an edge stops transfers from that
edge on, which at the block is 450 ps from the pin to ``dec_valid``, 500 ps
to ``lvl_valid``, 600 ps to ``res_ready`` and 650 ps to ``coef_valid``. The
interface note no longer promises that no transfer takes place at any edge
where ``rst_n`` is low, which no delay can keep for an asynchronous pin.

rdoq4 times the bound so: ``RESET_BOUND_AT_EDGE`` in ``mk/config_rdoq4.mk``
(exported to the flow, hashed with each stage that reads the constraints) and
in the ``vars`` of its sign-off's func mode has the constraints count the
input delay from the clock's edge at the pin. The one-period bound and the
hold false path are kept. The path in the closure's record run at SS
(``build/signoff/rdoq4/timing/func/SS/setup.rpt``), now with nothing of the
clock in the data arrival, 271.2 ps from pin to port against the 450 ps
that the bound gives:

.. code-block:: text

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: dec_valid (output port clocked by clk)
                                  0.0000    0.0000 v input external delay
                        0.0291    0.0136    0.0136 v rst_n (in)
      ...
                        0.0778    0.0087    0.2712 v dec_valid (out)
                                            0.2712   data arrival time
                                  1.0000    1.0000   max_delay
                                 -0.5500    0.4500   output external delay
                                            0.4500   data required time
                                            0.1788   slack (MET)

rdoq keeps the stricter reading until its next rebuild; it is safe, and
release 1.2's layout meets it. ``RESET_BOUND_ARRIVAL_PS`` and its hook in
the floorplan step are gone. The hand-off SDC of rdoq4 keeps ``rst_n``'s
delay at the clock's edge (``scripts/handoff_sdc.py --at-edge``), so a top
reads the same bound.

The hand-off views' timing check (``make handoff-liberty-check``) now takes
the reset arcs in. The slack comparison still leaves the resets' paths to
the valid outputs out on both sides: the corrected bound moved the launch
side only, and at the capture the block's timer still drops the output
delay's reference arrival, while a top that times the block by its models
holds the hand-off SDC's output delays as numbers with that arrival already
taken off. Read from the two path reports, such a top allows the reset
paths about the reference arrival (274.5 ps at SS) more than the block's
bound; that is one period counted from the clock at the pipe's registers,
and the block's figure is the stricter of the two. What a top follows is
the arcs, so the check now compares each reset's latest and earliest delay
from its pin to every output that it reaches, through the models in the
small top against the flat netlist and SPEF (``scripts/handoff_reset_arcs.tcl``
on both sides, ``7e8b3bc``), within the same 0.5 ps. Run outside make on the
closure layout's hand-off views at SS, it compared 8 arcs (``rst_n`` to
``dec_valid``, ``lvl_valid``, ``res_ready`` and ``coef_valid``, late and
early; ``ring_rst_n`` reaches no output) with no difference above 0.01 ps:
latest 285.72 ps (``res_ready``), earliest 214.93 ps (``dec_valid``). Its
self-test now also raises the model's delay from ``rst_n`` to ``dec_valid``
by 50 ps and must see both arcs refused, which it was. On rdoq, rebuilt from
scratch (``build/rdoq_r3``), the same check passed at SS, TT and FF with 778
port slacks and 8 reset arcs a corner, both self-tests refused their
spoiled models, and the six models came out byte for byte as release 1.2's
committed ones.

Placement
---------

The first pass placed at -62.5 ps WNS, the same floorplan without the reset
arrival at -38.5 ps. Both placements were read again here, with the flow's
own reading of the constraints (``scan_mode`` and ``scan_en`` free, so that
the shift paths get hold repair) and with sign-off's:

- With ``scan_mode`` free, ``rst_n`` reaches 698 endpoints through the
  reset synchronizers' scan bypass (every synchronously reset register's
  data input and the clock gates' enables); sign-off's func mode holds
  ``scan_mode`` at 0 and sees 6. With ``RESET_BOUND_ARRIVAL_PS = 300`` all
  698 start 300 ps late under the one-period bound.
- At the timing-driven step of global placement the first pass reported
  TNS -10,255 ps and a worst slack of -78.5 ps, the same floorplan without
  the arrival -970 ps and -51.6 ps: the reset endpoints took a share of the
  net weights that the lanes' paths got otherwise. That placement ended at
  -38.5 ps, the first pass at -62.5 ps, both on deep kernel and trellis
  paths (``gen_lane[0]...rate_m[0]`` to ``prod_rate_m_low[25]`` in the first
  pass, an INVx1 from global placement's repair driving eleven loads at
  148 ps of slew on it).
- The cost cannot be pinned on the arrival alone. With the arrival gone and
  the reset bound at the edge, the same floorplan placed at -48.6 ps with
  the setup margin at 9 ps instead of 8, and at -70.4 ps with the
  straddling stack on its pin face (see `Global route`_), again on kernel
  paths (lane 2's ``u[7][0]`` to ``r1_v[1][17]``, 31 levels of unsized
  cells). Nothing before the tree sizes a gate: timing-driven placement
  weights nets, and the placement step's repair fixes slew, load and fanout
  only. Placed WNS therefore moves by tens of picoseconds with any change to
  the floorplan.

rdoq4's placement step now ends with a setup repair on placement's wire
estimate (``flow/place_repair.tcl``, named by ``POST_DETAIL_PLACE_TCL`` in
``flow/rdoq4.mk`` and counted among the stage's inputs by
``mk/config_rdoq4.mk``), then legalization. On the closure layout it
repaired the 100 endpoints short at its start (1,038 buffers in, 1,456 out,
69,445 cells resized or swapped in threshold) and ended at +24.0 ps in the
flow's reading. The placement stage's variables leave out the flow's setup
margin, so this repair aims at zero (the placement log's command has no
margin); the script's comment said the margin and was corrected in
``f59a16c``, which left the layout as it was. Placed timing in sign-off's reading (``make place``, SS, ideal
clocks, scan flops, clock gates, OCV and uncertainty) has no path short
(WNS 0, TNS 0); the classes of ``make place-classes``:

.. list-table::
   :header-rows: 1

   * - Class (worst of the four lanes)
     - First pass (ps)
     - Closure (ps)
   * - rate-bank read
     - -13.5
     - +39.7
   * - rate-bank request
     - +181.0
     - +177.1
   * - inside a lane
     - -62.5
     - +24.8
   * - to the comparator
     - -2.4
     - +44.8
   * - reset bound, ``rst_n`` to ``dec_valid``
     - +215.4
     - +157.7

The densities of ``make square-density`` are 0.48 in the west leg, 0.51 in
the corner and 0.48 in the south leg (0.49, 0.53, 0.49 in the first pass).
With the padding and lower density of `Global route`_ the lanes spread
further over the squares: lane 0 has 67% of its registers in the west leg,
lane 1 54% (8% in the first pass), lane 2 60% and lane 3 70% in the south
leg.

After the tree step's repair setup had no path short at the flow's 9 ps
margin and hold its worst at +12.8 ps against the 13 ps margin, with 4,415
hold buffers (the first pass: -63.1 ps of setup still open after the tree
step, closed only after global route).

Global route
------------

The first pass left one gcell edge over its adjusted capacity, on M7 at
(62.7, 102.0) um, beside lane 1's pins. Its congestion report names four
nets there: three of the transpose buffer's outputs (``rdata_out[0]``,
``[31]``, ``[46]``), each from the top of the stack at (54.1, 130.9) um to
lane 1's logic 30 to 70 um south and to the column pass 60 um east, and one
local net. The straddling stack stood on its back edge, so the scan table,
6.27 um wider than the buffers, stood out under the buffers' pin face; its
obstruction of M1 to M4 turned every route south along the face up to M5 and
M7, and the edge sat on the table's top corner. The map of the first pass's
reports (``scripts/congestion_map.py``):

.. image:: rdoq4_congestion_first_pass.svg

rdoq4 now lines the straddling stack up on its pin faces
(``STRADDLE_PIN_FACE`` in ``flow/rdoq4.mk``), so the table stands out on the
back. That edge went, and the first global route on the new stack left five
other edges, two in band A's channel (x 26 um, y 164 to 166 um) and three
at the mouth of band B's channel into the south leg (x 154 to 157 um,
y 96 to 100 um):

.. image:: rdoq4_congestion_pin_face.svg

Each copy's banks serve two lanes in rdoq4, and the channel's width follows
only the crossbar's cell area (16.52 um), so the next attempts widened it
for rdoq4 (``BANK_CHANNEL_EXTRA_UM``) and spread the placement. Each of these
global routes ended on one edge over capacity, on M3, where the router stops
once every edge left has free tracks under it:

.. list-table::
   :header-rows: 1

   * - Attempt (on the pin-face stack)
     - First routes' overflow (tracks)
     - Edges left
     - Where
   * - none
     - 18,016
     - 5
     - band A's channel, band B's channel mouth
   * - channel +4 um
     - 17,609
     - 1 (two gcells)
     - (83.2, 147.6) um, M3, the west leg's logic
   * - density 0.10 over the least (not 0.20)
     - 20,232
     - 1 (two gcells)
     - band A's channel and (87.2, 37.6) um, M3
   * - channel +4 um, density 0.10
     - 16,059
     - 1
     - (169.9, 114.0) um, M3, the south leg's logic
   * - channel +8 um
     - 15,594
     - 1
     - (33.6, 172.1) um, M3, band A's channel
   * - channel +8 um, density 0.10
     - 19,249
     - 1
     - M3
   * - channel +4 um, density 0.10, one site of padding a side
     - 13,924
     - 0
     -

The edge left moved from run to run and was always on M3, the first
vertical layer above the cells' pins, so pin density decided it rather than
one place. Padding each cell by one site on either side in global
placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``) spreads the pins, and
the route ends with no edge over capacity after five rounds. The closure
keeps the wider channel, the lower density and the padding
(``flow/rdoq4.mk``), and ``ROUTE_OVER_ADJUSTED`` is gone from
``mk/config_rdoq4.mk``: rdoq4's route gate is rdoq's again. The router
writes no congestion report when a route ends without overflow, so the
route step now clears the earlier reports first. The tightest area of the
closure's route is at (61.6, 111.7) um, 112% of what detailed routing can
fill over 0.1% of the die; detailed routing ended with an empty marker
report.

Correlation and margins
-----------------------

The setup repair margin of rdoq4 is 9 ps (``SETUP_SLACK_MARGIN`` in
``flow/rdoq4.mk``), from the first pass's largest setup optimism of the
global route's estimate against sign-off's extraction, 8.3 ps over the 500
worst endpoints; the hold margin stays 13 ps, against 5.7 ps of hold
optimism then. On the closure layout ``make rc-compare CONFIG=rdoq4``:

.. code-block:: text

    TIMING (worst slack in ps by corner; late clock arrival at slow)
    parasitics      setup SS  hold FF  hold SS setup FF  insertion  mean clk
    placement            9.7     13.0     28.1    252.3      329.3     305.4
    global_routing      18.2     13.0     27.5    255.6      326.7     299.4
    extracted           18.0      3.5     26.3    258.9      320.5     301.0
    sign-off            18.1      3.4     26.3    261.4                280.5

    CRITICAL ENDPOINTS (estimate less extraction over the 500 worst extracted endpoints, ps)
    estimate        check       nets  median      p5     p95     p99     max
    placement       setup SS     500   -11.3   -19.7    -3.0    -1.7     1.9
    placement       hold FF      500     1.0     0.1     3.9     6.0    10.6
    global_routing  setup SS     500    -7.4   -12.8     1.4     5.5     5.9
    global_routing  hold FF      500     0.7    -0.2     2.7     6.2     6.7

The global route's estimate was at most 5.9 ps optimistic for setup at SS
over the 500 worst endpoints, inside the 9 ps setup margin, and its worst
setup slack, +18.2 ps, came within 0.1 ps of sign-off's +18.1 ps; the
margin follows the measured optimism into the next run, so the next
rebuild may take it to 6 ps.

Hold is another matter. The estimate's worst hold slack at FF was
+13.0 ps, the flow's margin met exactly, and sign-off's is +3.4 ps, on
another endpoint: ``u_front.step_qidx[7]``'s scan input, fed from lane 0's
``rate_m[15]``. The table's 6.7 ps misses it, because the script then matched
the 500 worst extracted endpoints only against the estimate's own worst
3,000 endpoints a path group, and 74 of those 500, this one among them,
were not in that list; they left the statistic without a word. The
script now times the estimate at each of the extraction's 500 worst
endpoints by name, fails if one has no estimate (its self-test drops the
worst hold endpoint from a copy and sees the run refused), and counts the
endpoints that the estimate's own list leaves out. Run again on the same
databases and sign-off output, after the record run:

.. code-block:: text

    CRITICAL ENDPOINTS (estimate less extraction over the 500 worst extracted endpoints, ps;
    the estimate timed at each of them by name; 'unlisted': not among the estimate's own worst endpoints)
    estimate        check       nets unlisted  median      p5     p95     p99     max  worst endpoint
    placement       setup SS     500        0   -11.3   -19.7    -3.0    -1.7     1.9  gen_lane[2]...walk_index[4]/D
    placement       hold FF      500       33     1.2     0.1     7.3    12.3    21.2  u_front.step_qidx[6]/SI
    global_routing  setup SS     500        0    -7.4   -12.8     1.4     5.5     5.9  gen_lane[1]...rate_error_m[15]/D
    global_routing  hold FF      500       74     0.9    -0.1     9.7    14.5    18.1  u_front.step_qidx[7]/SI

(names shortened here). The global route's hold optimism at FF now reads
18.1 ps at its worst and 14.5 ps at the 99th percentile, both above the
13 ps margin; setup is unchanged. A session
of our own on the global route's database and estimate
(``estimate_parasitics -global_routing``, the flow's RC values, outside
make) gave those endpoints at FF:

.. list-table::
   :header-rows: 1

   * - Endpoint (scan input)
     - Placement estimate
     - Global route estimate
     - Extracted (sign-off)
   * - ``u_front.step_qidx[7]``
     - +14.1
     - +21.6
     - +3.5
   * - ``u_front.step_qidx[0]``
     - +14.2
     - +23.1
     - +6.3
   * - ``u_front.blk_lambda[6]``
     - +18.0
     - +21.5
     - +7.0

The data path is the same on both sides (35.7 and 35.5 ps of clock to
output, 1 ps of wire). The difference is the capture clock: the estimate
put ``u_front.step_qidx[7]``'s clock at 185.5 ps, the extraction at
205.2 ps, while the launching flop's clock moved by 1.3 ps. In sign-off's
report, 43.8 ps of the capture clock lie in one step, to the output of a
leaf buffer of the front end's gated branch (``clkbuf_leaf_1__020995_``)
that drives 9.6 fF, which points to the wire from the branch's root; the
estimate's clock path was not printed in full, so that is not yet shown. So the hold
optimism on this layout reaches 18.1 ps on a gated clock branch, more than
the 13 ps hold margin; sign-off passes with +3.4 ps because the endpoint
had 21.6 ps at global route. This is open: the hold margin, or the clock
wire estimate of the gated branches, has to follow it before rdoq4's next
rebuild.

Sign-off
--------

The record run rebuilt every stage from an empty build folder to the same
routed DEF, built the hand-off views and ran every part of ``make signoff``.
Its sign-off run (``signoff run signoff/rdoq4.toml -j 2 --out
build/signoff/rdoq4 --record``, 10,211 s beside the DRC draws) ended
**SIGNOFF PASS** with 29 checks passed and nothing pending, and wrote
rdoq4's 15 rows in ``runs/signoff.csv`` (``3d37843``). ``frozen``,
``antenna``, ``levels`` and ``faults`` had nothing to judge, and ``record``
wrote its figures rather than comparing them, as a recording run does.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  placement    4 of 4 items passed, 85 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  structure    6 of 6 items passed, 96 s
    PASS  grid         7 of 7 items passed, 249 s
    PASS  crossings    6 of 6 items passed, 269 s
    PASS  lvs          7 of 7 items passed, 394 s
    PASS  equiv        6 of 6 items passed, 529 s
    PASS  bench        16 of 16 items passed, 2672 s
    PASS  power        4 of 4 items passed, 3270 s
    PASS  macros       15 of 15 items passed, 3539 s
    PASS  coverage     3 of 3 items passed, 3703 s
    PASS  electrical   13 of 13 items passed, 3814 s
    PASS  parasitics   3 of 3 items passed, 3816 s
    PASS  slack        36 of 36 items passed, 3820 s
    PASS  corners      11 of 11 items passed, 3821 s
    PASS  ir           2 of 2 items passed, 3871 s
    PASS  routing      6 of 6 items passed, 4849 s
    PASS  rtl          7 of 7 items passed, 5891 s
    PASS  constrained  19 of 19 items passed, 6256 s
    PASS  clocks       16 of 16 items passed, 6256 s
    PASS  exceptions   3 of 3 items passed, 6256 s
    PASS  sdc          21 of 21 items passed, 6256 s
    PASS  gatesim      24 of 24 items passed, 9010 s
    PASS  mutants      2 of 2 items passed, 10208 s
    PASS  drc          3 of 3 items passed, 10211 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rdoq4: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures beside the first pass's whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - rdoq4 first pass
     - rdoq4 closure (record run)
   * - Setup WNS, func, SS / TT / FF
     - +6.7 / +107.7 / +162.8 ps
     - +18.1 / +209.9 / +261.4 ps, TNS 0
   * - Worst setup path at SS
     - ``rst_n`` to ``dec_valid`` (reset bound)
     - lane 1's trellis, ``in_index[0]`` to ``rate_error_m[17]``
   * - Hold WNS, func, SS / TT / FF
     - +19.4 / +15.1 / +10.0 ps
     - +26.3 / +14.6 / +3.4 ps, TNS 0
   * - Worst hold path at FF
     - not listed in its record
     - lane 0's ``rate_m[15]`` to ``u_front.step_qidx[7]``'s scan input
   * - Setup WNS, shift, SS
     - +662.3 ps
     - +566.5 ps
   * - Insertion, SS / FF (clock judge)
     - 317.8 / 210.6 ps
     - 320.8 / 210.1 ps
   * - Mean arrival, SS (clock judge)
     - 279.8 ps
     - 280.5 ps
   * - Skew over flops and the 28 macro pins, SS / FF (clock judge)
     - 29.2 / 29.1 ps
     - 41.0 / 27.8 ps (flops alone 31.8 ps at SS; sign-off 31.8 ps)
   * - Port registers from the mean, SS / FF (clock judge)
     - 12.5 ps
     - 15.9 / 11.6 ps (sign-off 18.6 ps)
   * - Hold buffers
     - 5,370, 2.03% of cell area
     - 6,254, 2.41%
   * - SLVT share
     - 17.6%
     - 15.1% of cells (12.2% of area)
   * - Placed cells, cell area (sign-off's placement figures)
     - 151,087, 21,337.8 um2
     - 150,268, 20,769.9 um2
   * - Static drop, VDD / VSS (sign-off's workload)
     - 0.68% / 0.59%
     - 1.02% / 0.76%
   * - Power at TT on sign-off's workload
     - 62.6 mW (10.3 mW standard cells)
     - 62.2 mW (10.0 mW standard cells, 52.3 mW macros), leakage 2.95 mW
   * - Rate and latency (bench)
     - 68 cycles a block, 108 cycles
     - 68 cycles a block, 108 cycles
   * - Coverage, lines / branches
     - 99.6% / 99.4%
     - 99.6% / 99.4%
   * - Mutants, all / control
     - 30 of 30, 19 of 20 by the design's own bench
     - the same: 30 of 30; 20 of 20 with the gate bench, 19 of 20 by the
       design's own bench, which is what a release counts (survivor 97,
       the kernel's clock gate held open, is caught by the gate bench)
   * - Scan chains (``make scan-shift``)
     - 80, 19,744 flops, all shift clean
     - 80, 19,744 flops, at most 300 each, all 80 shift clean
   * - Die area (goal at most 65,515.6 um2)
     - 65,515.5 um2
     - 65,515.5 um2
   * - Router markers, DRC
     - 0, 0 (136 of 676 windows)
     - 0, 0 (136 of 676 windows in the run; the draws below)

Clock figures are ``make clock-check CONFIG=rdoq4`` on sign-off's
parasitics, which passed with its self-test. The static drop rose from
0.68% to 1.02% of VDD at nearly the same power. Its worst point is a leaf
clock buffer at (118.0, 41.9) um in the south leg; why it rose was not
studied in this run, and it stays at a third of the 3% budget. Read
afterwards from the record run's ``ir/VDD.voltage.csv``: the drop is local.
The average over the 327,278 VDD terminals is 0.04 mV, 151 of them drop
more than 3 mV (0.43%), and the three worst spots are short row ends against
the lanes' register-file stacks, each holding a leaf clock buffer: the west
face of lane 2's coefficient buffer at (118.0, 41.9) um (7.15 mV), and the
east faces of lane 1's coefficient buffer and transpose buffer at (68.2,
102.3) and (68.2, 141.8) um (6.9 and 6.4 mV). The first pass's voltage
file was not kept, so the rise itself is not traced. The worst
hold path at FF, +3.4 ps, ends on a scan flop's scan input, which sign-off
times in the functional mode too; the worst at SS, +26.3 ps, is a data
path in lane 2.

``make path-classes CONFIG=rdoq4``, whose self-test passed, gives each
class's worst path on the final netlist with sign-off's parasitics (ps; the
reset class is finding C1's check):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - Rate-bank read into the trellis input flops
     - +31.9
     - +50.3 at the endpoint (+184.8 on the class's own path)
   * - Bank address and grant into the rate banks
     - +55.3
     - +13.1
   * - Lambda-rate products and squares
     - +28.6
     - +13.3
   * - Trellis add, compare and select
     - +28.8
     - +11.3
   * - Corner-stage broadcast to the far lanes
     - +147.4 (+68.7 at the endpoint)
     - +25.8
   * - Kernel
     - +22.8
     - +11.9
   * - Residual, decision, level and coefficient ports
     - +249.9, +121.4, +156.4, +284.2
     - +8.7, +18.8, +39.9, +27.5
   * - Flop to macro, macro to flop or macro
     - +55.3, +30.9
     - +10.9, +63.0 at the endpoint
   * - Scan chain links (SI pins)
     - +249.6
     - +3.4
   * - Reset bounds, ``rst_n`` to the valid outputs
     - +178.8 (``dec_valid``; first pass +6.7)
     - no hold relation

DRC windows
-----------

Sign-off's DRC runs its deck on 136 of rdoq4's 676 windows a draw (a
26 x 26 grid of 9.84 um windows over the bounding square, 507 of them in
the L). Besides the record run's own draw (0 markers, 181,972 markers in
18 rules that stock blocks break too, not judged), further draws ran on the
same final GDS outside make, one folder each under rdoq4's build folder
(``signoff run signoff/rdoq4.toml --only drc --seed N -j 3 --out
build/rdoq4/drc_draws/seedN``), beside the record run and the rdoq release
run (seeds 1 to 9, at three jobs each), and after the record, beside rdoq4's
release run (seeds 10 to 15, at three jobs each, at lower priority). ``make drc-windows CONFIG=rdoq4`` maps each draw's clips to windows and
writes rdoq4's own table, ``runs/rdoq4_drc_windows.tsv``, and the L's
windows that no draw reached, ``runs/rdoq4_drc_undrawn.tsv``;
``runs/drc_windows.tsv``, release 1.2's, is unchanged.

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Windows told apart
     - New windows
     - Windows so far
     - Time (s)
   * - 1
     - pass, 0 markers
     - 136 of 136
     - 136
     - 136
     - 1,857
   * - 2
     - pass, 0 markers
     - 135 of 136
     - 89
     - 225
     - 1,659
   * - 3
     - pass, 0 markers
     - 136 of 136
     - 62
     - 287
     - 1,542
   * - 4
     - pass, 0 markers
     - 136 of 136
     - 35
     - 322
     - 1,502
   * - 5
     - pass, 0 markers
     - 136 of 136
     - 31
     - 353
     - 1,623
   * - 6
     - pass, 0 markers
     - 136 of 136
     - 25
     - 378
     - 1,448
   * - 7
     - pass, 0 markers
     - 135 of 136
     - 18
     - 396
     - 1,329
   * - 8
     - pass, 0 markers
     - 135 of 136
     - 13
     - 409
     - 1,464
   * - 9
     - pass, 0 markers
     - 136 of 136
     - 6
     - 415
     - 1,509
   * - 10
     - pass, 0 markers
     - 134 of 136
     - 12
     - 427
     - 1,441
   * - 11
     - pass, 0 markers
     - 135 of 136
     - 8
     - 435
     - 1,324
   * - 12
     - pass, 0 markers
     - 133 of 136
     - 4
     - 439
     - 1,321
   * - 13
     - pass, 0 markers
     - 136 of 136
     - 3
     - 442
     - 1,283
   * - 14
     - pass, 0 markers
     - 135 of 136
     - 3
     - 445
     - 1,288
   * - 15
     - pass, 0 markers
     - 135 of 136
     - 4
     - 449
     - 1,198

Every draw passed with no marker. Together the 15 seeds drew 449 of the
676 windows, all of them in the L: 449 of its 507 windows, and 58 never
(``runs/rdoq4_drc_undrawn.tsv``). The draws reach the L's edges, unlike
release 1.2's, but not all of them: 8 of the west edge's windows, 2 of
the south edge's, 1 of the west leg's north edge, 4 of the south leg's east
edge and 5 of the notch's west edge were never drawn, with 38 inside the
L. Those 58 windows are not checked by sign-off's DRC; the router's own
marker report over the whole die is empty. After the ninth seed (92 never
drawn, 14, 6, 3, 5 and 6 of them on those edges) new windows fell to 3 or
4 a draw.

The record run's default draw is not in the table: the script could not
place one of its clips (window 135, 45 shapes, none of the grid's cells
reached by 95% of them, at most 35) and stops there, as it should. Until
this run it hung instead, since the failure was raised in a worker of its
process pool; ``29fe98f`` hands it back to the parent, and the script now
fails in 12 s on that folder.

Hand-off views
--------------

``make handoff CONFIG=rdoq4`` built the routed database, DEF, GDS,
netlist with scan, one SPEF a corner, a late and an early model a corner,
one SDC a mode, the abstract and the macro clock table into
``build/rdoq4/handoff``; ``make views CONFIG=rdoq4`` copied the small ones
to ``views/`` under rdoq4's names (``rdoq4.lef``, ``rdoq4_SS_max.lib`` and
the rest, ``rdoq4_macro_clock.txt``). ``signoff/rdoq4.toml`` has one
``rebuilt`` entry a view, since the check pairs a pattern's files by name,
and ``signoff run signoff/rdoq4.toml --only rebuilt`` passed 8 of 8 before
the record run, as ``rebuilt`` did again inside it on the views that the
record run built from an empty folder. The abstract's check reads rdoq4's outline from the
specification's section on it and the ports at four lanes
(``ABSTRACT_SPEC_SECTION``, ``ABSTRACT_PARAMETERS``): it passed, with 492
signal pins on their edges and layers, the notch open on all 20 layers and
the L's corners in the header, and its self-test refused the spoiled
copies. ``make pin-trial CONFIG=rdoq4`` routed 99 nets to the coefficient
pins without overflow, markers or opens. In the record run
``make handoff-liberty-check`` compared 818 port slacks and 8 reset arcs a
corner between the models and the flat netlist and SPEF with sign-off's
derates, all within 0.5 ps at SS, TT and FF, and its self-test refused the
model with a spoiled clock-to-output and the one with a spoiled reset arc.
The abstract check, its self-test and the pin trial passed again there.

rdoq unchanged
--------------

The closure changed shared files: the functional constraints (the setting
above), the floorplan step (the arrival hook taken out), the macro step
(the straddling stack's alignment and the channel's widening, both behind
settings), the route step (the earlier congestion reports cleared), the
Makefile and the hand-off scripts. After these, rdoq was rebuilt from
scratch twice, each in a folder of its own: ``make final CONFIG=rdoq
BUILD_DIR=build/rdoq_r2 THREADS=8`` on ``4ce5219``, and, after the route
step's change, ``make final CONFIG=rdoq BUILD_DIR=build/rdoq_r3 THREADS=8``
on ``f59a16c``, before the record run. Both gave netlist sha256
``486bb76c...`` and final DEF ``1906869b...``, release 1.2's. On the second,
``make handoff-liberty-check handoff-liberty-selftest`` with the reset arcs
of ``7e8b3bc`` wrote the six models byte for byte as release 1.2's
committed ones and passed as above.

Open
----

- DRC: 58 of the L's 507 windows were in no draw of 15 and are not
  checked by sign-off's DRC (``runs/rdoq4_drc_undrawn.tsv``); the router's
  own marker report over the whole die is empty.
- Hold optimism: up to 18.1 ps at FF on the front end's gated clock branch,
  more than the 13 ps hold margin (see `Correlation and margins`_); the
  correlation script's endpoint table now shows it (18.1 ps at its worst,
  14.5 ps at the 99th percentile of the 500 worst). Sign-off passes with
  +3.4 ps at FF.
- The setup margin could follow the measured 5.9 ps of setup optimism at
  the next rebuild; it stays 9 ps on this layout.
- Static drop on sign-off's workload rose from 0.68% to 1.02% of VDD against
  the first pass at about the same power. The worst points are leaf clock
  buffers on short row ends against the lanes' register-file stacks (see
  `Sign-off`_); the rise against the first pass is not traced.
- The hand-off Liberty check compares the resets' paths to the outputs by
  their arcs, not by slack, for the reason given under `Reset bound`_.
- Mutant survivor 97 (the kernel's clock gate held open while idle) changes
  no port and is caught only by the gate bench; the design's own bench,
  which a release counts, catches 19 of the 20 control mutants.
- rdoq keeps the stricter reading of the reset bound until its next
  rebuild.
