Path classes of the signed-off layout
=====================================

These figures describe the layout of record, built from a clean clone on commit
``b846fc3``. The reference is its final netlist (``6_final.v``) and the
parasitics and timing reports of the sign-off run in the clean clone's sign-off
folder. They were made by ``make path-classes`` (``mk/paths.mk``), which
writes ``reports/path_classes/path_classes.rst`` under the build folder. That
target times the final netlist in OpenROAD with sign-off's SPEF, its liberty
copies and the functional constraints as sign-off reads them
(``SIGNOFF_MODE=1``). The constraints carry the derates: 5% OCV early and
late on cells and nets, and 10% on the SRAM macros' typical-only views.
Clocks are propagated, and each corner has a session of its own. Setup is
timed at SS and hold at FF.

The overall worst path of both sessions matches sign-off's:

* setup at SS: +11.82 ps from ``u_xbar_b.u_bank0.u_macro`` to
  ``gen_lane[2].u_lane.u_trellis.rate_m[17]``, which is sign-off's worst
  (``worst max 0.011819`` in its SS ``sta.tsv``), with no difference at the
  0.01 ps shown;
* hold at FF: +5.49 ps from ``scan_in[59]`` to
  ``gen_lane[0].u_lane.u_context.prod_low[0]/SI``, which is sign-off's worst
  (``worst min 0.005487``), again with no difference. The reference note gives
  ``res_qidx[4]`` for this figure, but sign-off's FF report and ``sta.tsv``
  name the scan-in path. The worst residual-port hold path is +10.3 ps.

Each class's worst endpoint was also looked up in sign-off's ``sta.tsv``.
Sign-off's slack at that endpoint is the same to 0.1 ps in every class but
three. In those three the endpoint's own worst path comes from outside the
class: the rate-read hold (+197.6 ps against +67.4 ps at the endpoint), the
broadcast setup (+133.6 ps against +111.0 ps) and the macro hold (+182.8 ps
against +26.6 ps).

Classes
-------

Each class is a set of ``-from`` and ``-to`` objects on the final netlist's
instance names. The flop sets take the D and enable pins only, so a scan link
into a class's flops counts as a scan link.

.. list-table::
   :header-rows: 1

   * - Class
     - From
     - To
   * - Rate-bank read
     - ``u_xbar_[ab].u_bank*.u_macro``
     - ``u_trellis.rate_q``, ``rate_m``, ``rate_0`` of every lane
   * - Bank address and grant
     - any
     - rate-bank macro inputs other than the clocks
   * - Products and squares
     - ``u_trellis.rate_*``
     - ``u_trellis.prod_*``
   * - Add, compare and select
     - ``u_trellis.cost_*``
     - ``u_trellis.pick_*``
   * - Corner-stage broadcast
     - ``lane_beat_*``, ``lane_blk_*``, ``lane_step_*``
     - any lane flop
   * - Kernel
     - any
     - ``u_transform.u_kernel.*`` of every lane
   * - Ports (residual, decision, levels, coefficients, ring)
     - ``res_*``, ``dec_*``, ``lvl_*``, ``coef_*``, ``ring_in_*`` inputs
     - the outputs of the same interface
   * - Flop to macro
     - any
     - inputs of all 17 macros other than the clocks
   * - Macro to flop or macro
     - all 17 macros
     - any
   * - Scan links
     - any
     - every ``SI`` pin

Results
-------

Slacks are in ps. Cells counts the cells on the data path, the launching flop
or macro included. Wire share is the RC delay of the nets over the data path
delay, clock-to-output included. The wires' capacitance appears in the
driving cells' delays, not in this share, so most internal paths show 0% to 1%.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup SS
     - Cells
     - Wire
     - Setup endpoint
     - Hold FF
     - Cells
     - Wire
     - Hold endpoint
   * - Rate-bank read
     - +11.8
     - 23
     - 1%
     - lane 2 ``rate_m[17]``
     - +197.6
     - 2
     - 0%
     - lane 2 ``rate_0[1]``
   * - Bank address and grant
     - +137.0
     - 23
     - 0%
     - ``u_xbar_a.u_bank0`` ``addr_in[5]``
     - +11.5
     - 3
     - 11%
     - ``u_xbar_a.u_bank3`` ``addr_in[1]``
   * - Products and squares
     - +17.6
     - 25
     - 0%
     - lane 0 ``prod_square_m[37]``
     - +16.0
     - 2
     - 0%
     - lane 2 ``prod_level[14]``
   * - Add, compare and select
     - +19.3
     - 32
     - 0%
     - lane 0 ``pick_margin[40]``
     - +19.4
     - 2
     - 0%
     - lane 0 ``pick_index[4]``
   * - Corner-stage broadcast
     - +133.6
     - 18
     - 4%
     - lane 0 ``u_kernel.u[3][2]``
     - +25.2
     - 2
     - 0%
     - lane 0 ``u_quant.gen_step[1].entry[8]``
   * - Kernel
     - +18.0
     - 28
     - 0%
     - lane 2 ``u_kernel.r2[2][14]``
     - +21.6
     - 2
     - 1%
     - lane 2 ``u_kernel.mode3[0]``
   * - Residual ports
     - +90.8
     - 8
     - 22%
     - ``res_ready`` (from ``rst_n``)
     - +10.3
     - 2
     - 0%
     - ``u_front.in_data[26]``
   * - Decision ports
     - +39.3
     - 6
     - 26%
     - ``dec_valid`` (from ``rst_n``)
     - +23.8
     - 3
     - 2%
     - ``u_compare.dec_valid``
   * - Level ports
     - +46.2
     - 8
     - 21%
     - ``lvl_valid`` (from ``rst_n``)
     - +17.2
     - 3
     - 15%
     - ``u_output.lvl_valid``
   * - Coefficient ports
     - +177.7
     - 6
     - 10%
     - ``coef_valid`` (from ``rst_n``)
     - +23.0
     - 5
     - 1%
     - ``u_output.coef_valid``
   * - Ring ports
     - +5180.4
     - 9
     - 4%
     - ``u_ring.ring_out_data[7]``
     - +8.2
     - 1
     - 31%
     - ``u_ring.prev_valid``
   * - Flop to macro
     - +69.2
     - 14
     - 1%
     - lane 2 ``u_coefbuf`` ``wdata_in[11]``
     - +11.5
     - 3
     - 11%
     - ``u_xbar_a.u_bank3`` ``addr_in[1]``
   * - Macro to flop or macro
     - +11.8
     - 23
     - 1%
     - lane 2 ``rate_m[17]``
     - +182.8
     - 5
     - 2%
     - lane 1 ``u_coefbuf`` ``raddr_in[3]``
   * - Scan links
     - +332.7
     - 3
     - 10%
     - lane 2 ``u_row_pass.skid[0][92]/SI``
     - +5.5
     - 1
     - 20%
     - lane 0 ``u_context.prod_low[0]/SI``

Three classes hold the setup margin: the rate-bank read (+11.8 ps), the
products (+17.6 ps) and the kernel (+18.0 ps). The add, compare and select is
close behind at +19.3 ps. Every hold figure under 12 ps is on a port, a macro
input or a scan link.

What we would change first if a class needed margin:

* Rate-bank read: the macro access takes 240 ps and the rest of the 23 cells
  are the field select and the ``rate_extra`` sum into ``rate_m``, so we
  would move the ``extra_q - extra_step`` addition into the product stage.
* Bank address and grant: this class is hold-bound at the address pins, so we
  would raise repair's hold margin for macro inputs alone.
* Products and squares: we would split the 19-bit squares into low and high
  halves, as the rate products already are.
* Add, compare and select: we would sum ``cost_end_low`` and
  ``cost_end_high`` in the cost stage, which takes the end cost's
  carry chain out of the compare.
* Corner-stage broadcast: no change is needed at +133.6 ps, and the first
  step would be to place the corner flops nearer the far lanes.
* Kernel: we would move one add of the second butterfly (``r1_v`` to
  ``r2``) into the first stage.
* Residual ports: hold is set by the 0 ps minimum input delay, so we would
  agree a minimum delay with the source before adding buffers.
* Decision, level and coefficient ports: the setup path is the reset gating
  of the valid outputs under the 1000 ps bound, so we would upsize the
  ``rst_n`` input buffer and the rebuffer chain behind it.
* Ring ports: ``ring_in_valid`` reaches ``u_ring.prev_valid`` through one
  cell, so we would add one delay cell at that flop.
* Flop to macro: we would apply the same macro-input hold margin as for the
  bank address.
* Macro to flop or macro: this is the rate-bank read path, and the same
  change applies.
* Scan links: we would put one buffer behind each ``scan_in`` port, because
  the worst link starts at ``scan_in[59]`` with a single buffer.

Hold buffers by class
---------------------

Hold repair inserted 3,303 buffers (``hold*``). Of these, 1,775 came at the
clock-tree stage and 1,528 after global routing, as the repair lines in
``4_1_cts.log`` and ``5_1_grt.log`` report (``Inserted 1775 hold buffers``
and ``Inserted 1528 hold buffers``). Each buffer is placed in the class of
the worst FF hold path through it, taking the first class in the table order
that holds both ends of that path.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Cells
     - Worst hold slack through them (ps)
   * - Scan links
     - 1,766
     - 1,414 BUFx2, 352 BUFx4
     - +13.1
   * - Flop to macro (other than the rate banks)
     - 955
     - 537 BUFx2, 418 BUFx4
     - +16.7
   * - Bank address and grant
     - 268
     - 129 BUFx2, 139 BUFx4
     - +12.6
   * - Residual ports
     - 162
     - 45 BUFx2, 117 BUFx4
     - +10.3
   * - Other flop to flop
     - 137
     - 131 BUFx2, 6 BUFx4
     - +18.5
   * - Products and squares
     - 11
     - 11 BUFx2
     - +24.3
   * - Coefficient ports
     - 3
     - 2 BUFx2, 1 BUFx4
     - +23.0
   * - Ring ports
     - 1
     - 1 BUFx2
     - +16.6

Every buffer has a timed hold path at FF. The flop-to-flop group consists of
direct register copies. The largest are the block descriptor passed from
``u_quant`` to ``u_context`` (79 buffers), the trellis's pipeline tags from
``in_*``, ``prod_*`` and ``pick_*`` (36) and ``u_context.prod_mag`` to
``request_mag`` (18). The residual buffers sit on ``res_data``,
``res_lambda``, ``res_tx_type``, ``res_qidx`` and ``res_plane`` into the
``u_front.in_*`` flops.

Clock insertion at SS
---------------------

The insertion of 295.9 ps is the late arrival, 5% derate included, at the
``wclk`` pin of lane 1's coefficient buffer macro (``u_coefbuf.u_macro``).
The session reads the same figure as the clock check. That pin launches no
path, so the levels below are those to the macro's ``rclk`` (295.2 ps).
Both pins hang on ``clkbuf_macro_3``. The earliest of the 15,105 clk sinks
(15,082 flops and 23 macro clock pins, clock gates left out) is
``gen_lane[2].u_lane.u_context.prod_index[5]`` at 259.3 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Latest (macro ``rclk``)
     - Wire in (ps)
     - Cell (ps)
     - Arrival (ps)
     - Earliest (flop ``CLK``)
     - Wire in (ps)
     - Cell (ps)
     - Arrival (ps)
   * - port
     - ``clk``
     - 0.0
     - 3.0
     - 3.0
     - ``clk``
     - 0.0
     - 3.0
     - 3.0
   * - 1
     - ``clkbuf_0_clk``
     - 0.0
     - 25.0
     - 28.1
     - ``clkbuf_0_clk``
     - 0.0
     - 25.0
     - 28.1
   * - 2
     - ``clkbuf_1_0__f_clk``
     - 12.9
     - 35.7
     - 76.7
     - ``clkbuf_1_0__f_clk``
     - 12.9
     - 35.7
     - 76.7
   * - 3
     - ``clkbuf_leaf_1_clk``
     - 11.3
     - 39.6
     - 127.6
     - ``clkbuf_leaf_2_clk``
     - 7.7
     - 38.9
     - 123.4
   * - 4
     - ``clkbuf_3_6__f_clk``
     - 11.9
     - 31.0
     - 170.5
     - ``clkbuf_leaf_16_clk``
     - 7.4
     - 36.6
     - 167.4
   * - 5
     - ``clkbuf_leaf_25_clk``
     - 1.3
     - 28.9
     - 200.7
     - lane 2 ``u_context.u_prod_gate`` ICG
     - 1.7
     - 31.5
     - 200.6
   * - 6
     - ``clkbuf_4_9__f_clk``
     - 4.4
     - 32.7
     - 237.8
     - ``clkbuf_0__016401_``
     - 0.2
     - 29.4
     - 230.2
   * - 7
     - ``clkbuf_macro_3``
     - 7.3
     - 45.3
     - 290.4
     - ``clkbuf_leaf_2__016401_``
     - 2.0
     - 26.5
     - 258.7
   * - sink
     - macro ``rclk``
     - 4.8
     -
     - 295.2
     - flop ``CLK``
     - 0.6
     -
     - 259.3

Both paths have seven buffer or gate levels after the port and share a
76.7 ps trunk (the port, ``clkbuf_0_clk`` and ``clkbuf_1_0__f_clk``). The
far leg to the macro takes 218.5 ps over five BUFx12 levels, of which 41.0 ps
is wire. Its last buffer, ``clkbuf_macro_3``, drives 50.3 fF (the two macro
clock pins and their wire) and is the slowest level at 45.3 ps. The earliest
leg passes a clock gate instead and has 19.6 ps of wire. The insertion is
therefore set by the number of levels, 25 to 45 ps each, rather than by
wire, which is 53.8 ps of the 295.2 ps. To shorten the leg, we would tap the
macro buffers one level higher in the tree.

Worst paths
-----------

Each class has one excerpt. The data path runs from the launching clock pin
or the input delay, and long paths are cut in the middle. Setup is shown for
the datapath and macro-output classes and hold for the others. Where
sign-off's own report (five paths per group) holds the same path, the excerpt
comes from it, in ns. The others come from this run, in ps. A hold path of
one or two cells gives fewer than ten lines. The generated file holds both
checks of every class.

Rate-bank read into the trellis input flops, setup SS (sign-off's report, ns)::

   Startpoint: u_xbar_b.u_bank0.u_macro
   Endpoint: gen_lane[2].u_lane.u_trellis.rate_m[17]$_DFF_P_
                       0.0256    0.0032    0.2832 ^ u_xbar_b.u_bank0.u_macro/clk (fakeram_256x64)
        1    7.2939    0.0100    0.2398    0.5230 v u_xbar_b.u_bank0.u_macro/rd_out[49] (fakeram_256x64)
        1    0.4950    0.0159    0.0364    0.5594 v _122247_/Y (AO32x1_ASAP7_75t_L)
        3    1.3335    0.0228    0.0404    0.5997 v _122248_/Y (AO221x1_ASAP7_75t_L)
        1    0.5621    0.0167    0.0301    0.6298 v _137387_/Y (AO32x1_ASAP7_75t_SL)
        1    1.5276    0.0228    0.0332    0.6631 v _137388_/Y (AO221x1_ASAP7_75t_SL)
       ...
        1    1.9322    0.0695    0.0377    0.9156 ^ _190873_/CON (FAx1_ASAP7_75t_SL)
        2    1.4585    0.0494    0.0246    0.9402 v _196175_/CON (FAx1_ASAP7_75t_SL)
        2    1.5701    0.0190    0.0325    0.9727 v _196177_/Y (AO21x1_ASAP7_75t_SL)
        2    1.5166    0.0156    0.0281    1.0008 v _196178_/Y (MAJx2_ASAP7_75t_SL)
        2    1.9430    0.0170    0.0286    1.0294 v _196210_/Y (MAJx2_ASAP7_75t_SL)
        2    1.4185    0.0304    0.0148    1.0442 ^ _196212_/Y (AOI21x1_ASAP7_75t_SL)
        2    1.8318    0.0238    0.0236    1.0678 ^ _199073_/Y (AO21x1_ASAP7_75t_SL)
        3    2.6912    0.0263    0.0153    1.0831 v _200825_/Y (AOI21x1_ASAP7_75t_SL)
        2    1.8775    0.0303    0.0184    1.1015 ^ _200830_/Y (OAI21x1_ASAP7_75t_SL)
        4    2.6736    0.0275    0.0159    1.1174 v _200831_/Y (OAI21x1_ASAP7_75t_SL)
        2    2.0723    0.0379    0.0250    1.1423 ^ _200832_/Y (NAND2x1_ASAP7_75t_L)
        1    0.5258    0.0219    0.0268    1.1691 ^ _200835_/Y (XNOR2x1_ASAP7_75t_L)
                       0.0219    0.0000    1.1692 ^ gen_lane[2].u_lane.u_trellis.rate_m[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.1692   data arrival time
                                           0.0118   slack (MET)

Bank address and grant into the rate banks, hold FF (this run, ps)::

   Startpoint: gen_lane[0].u_lane.u_context.request_addr[3]$_DFF_P_
   Endpoint: u_xbar_a.u_bank3.u_macro
                      12.8596    1.7793  149.0957 ^ gen_lane[0].u_lane.u_context.request_addr[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        3    4.9366   40.1796   48.7062  197.8019 ^ gen_lane[0].u_lane.u_context.request_addr[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        4    2.5962   19.4355   17.4017  215.2036 v _134914_/Y (OAI22x1_ASAP7_75t_R)
        1    9.0253   32.4536   28.8821  244.0857 v _147274_/Y (AO221x2_ASAP7_75t_R)
                      31.3648    8.6117  252.6974 v u_xbar_a.u_bank3.u_macro/addr_in[1] (fakeram_256x64)
                                         252.6974   data arrival time
                                          11.5488   slack (MET)

Lambda-rate products and squares, setup SS (sign-off's report, ns)::

   Startpoint: gen_lane[0].u_lane.u_trellis.rate_error_m[2]$_DFF_P_
   Endpoint: gen_lane[0].u_lane.u_trellis.prod_square_m[37]$_DFF_P_
                       0.0212    0.0017    0.2729 ^ gen_lane[0].u_lane.u_trellis.rate_error_m[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        7    3.6889    0.0515    0.0806    0.3535 v gen_lane[0].u_lane.u_trellis.rate_error_m[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        3    2.1650    0.0232    0.0354    0.3889 v _140453_/Y (AO21x1_ASAP7_75t_SL)
        2    1.6889    0.0205    0.0264    0.4153 v _140454_/Y (AO21x1_ASAP7_75t_SL)
        4    3.2629    0.0251    0.0345    0.4498 ^ _140455_/Y (XNOR2x2_ASAP7_75t_SL)
        3    1.5530    0.0184    0.0129    0.4627 v _140456_/Y (INVx1_ASAP7_75t_SL)
       ...
        1    0.6196    0.0177    0.0454    0.8860 v _165639_/Y (OA211x2_ASAP7_75t_L)
        1    0.5416    0.0110    0.0278    0.9138 v _165643_/Y (OA21x2_ASAP7_75t_L)
        1    1.6447    0.0165    0.0311    0.9450 v _186827_/Y (OA22x2_ASAP7_75t_L)
        2    1.4489    0.0623    0.0337    0.9786 ^ _186828_/CON (FAx1_ASAP7_75t_L)
        2    1.9513    0.0213    0.0319    1.0105 ^ _186829_/Y (MAJx2_ASAP7_75t_SL)
        3    2.4580    0.0496    0.0161    1.0266 v _186830_/Y (OAI22x1_ASAP7_75t_SL)
        2    1.9394    0.0365    0.0218    1.0484 ^ _186855_/Y (AOI21x1_ASAP7_75t_SL)
        2    1.4987    0.0348    0.0111    1.0595 v _186856_/Y (NAND2x1_ASAP7_75t_SL)
        1    1.5623    0.0197    0.0320    1.0915 v _186859_/Y (MAJx2_ASAP7_75t_SL)
        2    1.4758    0.0687    0.0347    1.1262 ^ _186860_/CON (FAx1_ASAP7_75t_L)
        1    0.8588    0.0156    0.0297    1.1558 ^ _191279_/Y (MAJx2_ASAP7_75t_SL)
        1    0.5509    0.0111    0.0199    1.1757 ^ _191280_/Y (XOR2x2_ASAP7_75t_SL)
                       0.0111    0.0000    1.1758 ^ gen_lane[0].u_lane.u_trellis.prod_square_m[37]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.1758   data arrival time
                                           0.0176   slack (MET)

Trellis add, compare and select, setup SS (this run, ps)::

   Startpoint: gen_lane[0].u_lane.u_trellis.cost_end_high[0]$_DFF_P_
   Endpoint: gen_lane[0].u_lane.u_trellis.pick_margin[40]$_DFF_P_
                      21.4639    0.6010  273.1632 ^ gen_lane[0].u_lane.u_trellis.cost_end_high[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.1553   38.4685   70.9256  344.0888 v gen_lane[0].u_lane.u_trellis.cost_end_high[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    1.5840   15.1653   29.4793  373.5681 v _129208_/Y (OR2x2_ASAP7_75t_SL)
        1    0.6344   50.2319   24.6259  398.1940 ^ _129210_/CON (FAx1_ASAP7_75t_L)
        1    1.4792   24.3557   14.7284  412.9224 v _129211_/Y (INVx1_ASAP7_75t_SL)
        1    1.9035   76.1502   40.3513  453.2737 ^ _129213_/CON (FAx1_ASAP7_75t_L)
       ...
        3    2.1515   26.4618   40.6636  851.7595 v _178171_/Y (OR3x1_ASAP7_75t_SL)
        3    2.1351   43.4054   18.2258  869.9852 ^ _178173_/Y (NOR2x1_ASAP7_75t_SL)
        3    2.4724   28.5493   14.7404  884.7256 v _178175_/Y (NAND2x1_ASAP7_75t_SL)
        3    2.2967   21.3281   40.0657  924.7913 v _178177_/Y (XOR2x2_ASAP7_75t_L)
        2    1.0543   18.5230   40.5377  965.3289 v _197481_/Y (AO32x1_ASAP7_75t_L)
        1    0.5726   11.4272   26.3461  991.6751 v _197487_/Y (AO21x1_ASAP7_75t_L)
        1    0.5696   14.0040   25.8468 1017.5219 v _197688_/Y (AO221x1_ASAP7_75t_SL)
        2    1.5765   14.6904   27.2319 1044.7538 v _201041_/Y (AO22x2_ASAP7_75t_SL)
        3    2.5789   19.7772   29.8856 1074.6394 v _201043_/Y (MAJx2_ASAP7_75t_SL)
        7    4.4282   39.8830   32.3683 1107.0077 v remap10303/Y (XNOR2x1_ASAP7_75t_SL)
        3    2.6256   17.5123   32.2223 1139.2301 v _201055_/Y (AND2x2_ASAP7_75t_SL)
        1    0.5352   17.1218   35.6469 1174.8770 v _201059_/Y (AO332x1_ASAP7_75t_SL)
                      17.1220    0.0320 1174.9089 v gen_lane[0].u_lane.u_trellis.pick_margin[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                        1174.9089   data arrival time
                                          19.3348   slack (MET)

Corner-stage broadcast to the far lanes, setup SS (this run, ps)::

   Startpoint: lane_blk_size[0]$_DFF_P_
   Endpoint: gen_lane[0].u_lane.u_transform.u_kernel.u[3][2]$_DFFE_PP_
                      28.5180    1.5385  272.2797 ^ lane_blk_size[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.2945   36.6926   89.6419  361.9216 ^ lane_blk_size[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        6    4.0452   39.0442   24.8269  386.7484 v _117421_/Y (INVx1_ASAP7_75t_SL)
        1    1.1595   23.4019   16.7230  403.4714 ^ remap8868/Y (INVx1_ASAP7_75t_SL)
        1    0.6313   22.3202    9.6448  413.1161 v remap8869/Y (AOI21x1_ASAP7_75t_SL)
        2    1.5524   18.1106   26.1808  439.2969 v _117566_/Y (AO21x1_ASAP7_75t_SL)
        4    3.3014   21.7810   30.8479  470.1447 v _117569_/Y (AO21x2_ASAP7_75t_SL)
        2    2.4366   15.6600   26.0407  496.1854 v _117570_/Y (AND2x2_ASAP7_75t_SL)
       17   17.2660   66.5273   28.2441  524.4295 ^ rebuffer3814/Y (INVx3_ASAP7_75t_SL)
        6    3.3646   23.9234   42.9812  567.4107 ^ rebuffer3816/Y (BUFx2_ASAP7_75t_SL)
       14   14.4562   81.7787   50.1366  617.5473 ^ _133069_/Y (OR2x2_ASAP7_75t_SL)
       19   14.4703   81.5539   56.6018  674.1490 ^ rebuffer4260/Y (BUFx2_ASAP7_75t_SL)
       30   24.3584   94.2229   58.0730  732.2221 ^ rebuffer15865/Y (BUFx3_ASAP7_75t_SL)
       13   17.4524   99.3388   66.8896  799.1117 ^ _157499_/Y (OR2x2_ASAP7_75t_SL)
        1    1.3114   31.4581   78.6202  877.7319 ^ _157502_/Y (OA332x1_ASAP7_75t_R)
        3    5.2957   72.8352   63.4732  941.2051 ^ _157628_/Y (AND4x1_ASAP7_75t_L)
        1    1.3487   25.9106   73.4737 1014.6788 ^ _170802_/Y (OA222x2_ASAP7_75t_R)
        1    0.4861   11.5206   10.0986 1024.7773 v _170803_/Y (INVx1_ASAP7_75t_L)
        1    0.5842   17.8875   46.0938 1070.8712 v _170804_/Y (AO32x1_ASAP7_75t_R)
                      17.8878    0.0383 1070.9094 v gen_lane[0].u_lane.u_transform.u_kernel.u[3][2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                        1070.9094   data arrival time
                                         133.5512   slack (MET)

Kernel, setup SS (sign-off's report, ns)::

   Startpoint: gen_lane[2].u_lane.u_transform.u_kernel.r1_v[0][4]$_DFF_P_
   Endpoint: gen_lane[2].u_lane.u_transform.u_kernel.r2[2][14]$_DFF_P_
                       0.0329    0.0022    0.2693 ^ gen_lane[2].u_lane.u_transform.u_kernel.r1_v[0][4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        1    1.1955    0.0289    0.0664    0.3357 v gen_lane[2].u_lane.u_transform.u_kernel.r1_v[0][4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2    2.9639    0.0229    0.0156    0.3512 ^ _127562_/Y (INVx2_ASAP7_75t_SL)
        2    2.1583    0.0473    0.0287    0.3799 v _140432_/CON (FAx1_ASAP7_75t_SL)
        2    1.1935    0.0574    0.0238    0.4037 ^ _140432_/SN (FAx1_ASAP7_75t_SL)
        3    2.1342    0.0311    0.0188    0.4225 v _140433_/Y (INVx1_ASAP7_75t_SL)
       ...
        1    1.8124    0.0554    0.0462    0.7853 v _177338_/CON (FAx1_ASAP7_75t_R)
        1    1.8240    0.0740    0.0457    0.8311 ^ _177340_/CON (FAx1_ASAP7_75t_L)
        2    1.1349    0.0446    0.0306    0.8616 v _177343_/CON (FAx1_ASAP7_75t_L)
        3    1.8586    0.0159    0.0370    0.8987 v _186393_/Y (AND2x2_ASAP7_75t_L)
        2    2.6483    0.0235    0.0370    0.9357 v _186652_/Y (OA22x2_ASAP7_75t_L)
        4    3.8275    0.0249    0.0393    0.9750 v _186700_/Y (AO21x2_ASAP7_75t_L)
        2    2.5821    0.0281    0.0365    1.0116 v _186702_/Y (AO21x1_ASAP7_75t_L)
        2    2.3330    0.0260    0.0360    1.0476 v _186703_/Y (AO21x1_ASAP7_75t_L)
        3    2.1347    0.0244    0.0346    1.0822 v _186718_/Y (AO21x1_ASAP7_75t_L)
        1    1.4103    0.0189    0.0310    1.1131 v _186721_/Y (AO21x1_ASAP7_75t_L)
        1    0.5478    0.0160    0.0313    1.1444 v _186722_/Y (XNOR2x1_ASAP7_75t_R)
        1    0.6510    0.0200    0.0475    1.1919 v _186780_/Y (AO222x2_ASAP7_75t_L)
                       0.0200    0.0001    1.1920 v gen_lane[2].u_lane.u_transform.u_kernel.r2[2][14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.1920   data arrival time
                                           0.0180   slack (MET)

Residual ports, hold FF (this run, ps)::

   Startpoint: res_data[26]
   Endpoint: u_front.in_data[26]$_DFF_P_
                                 0.0000  152.1689 v input external delay
        1   10.2849   21.6946   10.7791  162.9479 v res_data[26] (in)
        1    0.5444    6.8218   22.5015  185.4495 v input728/Y (BUFx4_ASAP7_75t_R)
        1    0.6114    6.5448   16.6316  202.0811 v hold12846/Y (BUFx4_ASAP7_75t_R)
                       6.5450    0.0405  202.1216 v u_front.in_data[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                         202.1216   data arrival time
                                          10.3461   slack (MET)

Decision ports, hold FF (this run, ps)::

   Startpoint: dec_ready
   Endpoint: u_compare.dec_valid$_DFFE_PP_
                                 0.0000  152.1689 ^ input external delay
        1    6.6937   16.8845    8.1916  160.3605 ^ dec_ready (in)
        1    3.0418   10.3894   21.5063  181.8667 ^ input708/Y (BUFx4_ASAP7_75t_R)
        4    3.3319   18.7301   11.5543  193.4211 v _134790_/Y (NOR2x1_ASAP7_75t_SL)
        1    0.9691    8.3444   20.5185  213.9395 v _158472_/Y (AO32x1_ASAP7_75t_R)
                       8.3525    0.1254  214.0649 v u_compare.dec_valid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
                                         214.0649   data arrival time
                                          23.8097   slack (MET)

Level ports, hold FF (this run, ps)::

   Startpoint: lvl_ready
   Endpoint: u_output.lvl_valid$_DFFE_PP_
                                 0.0000  152.1689 ^ input external delay
        1    6.6657   16.5445    7.9399  160.1088 ^ lvl_ready (in)
        2    9.6060   28.8482   15.7917  175.9005 ^ input709/Y (BUFx2_ASAP7_75t_SL)
        3    1.3143   15.9933   22.6164  198.5169 v _134789_/Y (NOR2x1_ASAP7_75t_R)
        1    0.6065    6.3467   18.2554  216.7723 v _158482_/Y (AO32x1_ASAP7_75t_R)
                       6.3480    0.0336  216.8059 v u_output.lvl_valid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                         216.8059   data arrival time
                                          17.2421   slack (MET)

Coefficient ports, hold FF (this run, ps)::

   Startpoint: coef_ready
   Endpoint: u_output.coef_valid$_DFFE_PP_
                                 0.0000  152.1689 ^ input external delay
        1    1.6140    7.8566    1.5654  153.7343 ^ coef_ready (in)
        2    1.9731    9.3904   13.6928  167.4270 ^ input707/Y (BUFx2_ASAP7_75t_R)
        1    0.5902    6.4714   16.7652  184.1922 ^ hold12542/Y (BUFx4_ASAP7_75t_R)
        2    1.0381    7.1567    5.5669  189.7591 v _119514_/Y (INVx1_ASAP7_75t_R)
        1    0.4625    5.7327   16.6964  206.4556 v _158481_/Y (AO32x1_ASAP7_75t_R)
        1    0.5825    4.8654   11.7294  218.1850 v hold17070/Y (BUFx2_ASAP7_75t_R)
                       4.8667    0.0342  218.2192 v u_output.coef_valid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                         218.2192   data arrival time
                                          23.0327   slack (MET)

Ring ports, hold FF (sign-off's report, ns)::

   Startpoint: ring_in_valid
   Endpoint: u_ring.prev_valid$_DFF_P_
                                 0.0000    0.0711 v input external delay
        1    0.6274    0.0066    0.0006    0.0717 v ring_in_valid (in)
        7   10.1589    0.0220    0.0204    0.0922 v input813/Y (BUFx4_ASAP7_75t_R)
                       0.0368    0.0092    0.1014 v u_ring.prev_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           0.1014   data arrival time
                                           0.0082   slack (MET)

Flop to macro, hold FF (this run, ps)::

   Startpoint: gen_lane[0].u_lane.u_context.request_addr[3]$_DFF_P_
   Endpoint: u_xbar_a.u_bank3.u_macro
                      12.8596    1.7793  149.0957 ^ gen_lane[0].u_lane.u_context.request_addr[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        3    4.9366   40.1796   48.7062  197.8019 ^ gen_lane[0].u_lane.u_context.request_addr[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        4    2.5962   19.4355   17.4017  215.2036 v _134914_/Y (OAI22x1_ASAP7_75t_R)
        1    9.0253   32.4536   28.8821  244.0857 v _147274_/Y (AO221x2_ASAP7_75t_R)
                      31.3648    8.6117  252.6974 v u_xbar_a.u_bank3.u_macro/addr_in[1] (fakeram_256x64)
                                         252.6974   data arrival time
                                          11.5488   slack (MET)

Macro to flop or macro, setup SS (sign-off's report, ns)::

   Startpoint: u_xbar_b.u_bank0.u_macro
   Endpoint: gen_lane[2].u_lane.u_trellis.rate_m[17]$_DFF_P_
                       0.0256    0.0032    0.2832 ^ u_xbar_b.u_bank0.u_macro/clk (fakeram_256x64)
        1    7.2939    0.0100    0.2398    0.5230 v u_xbar_b.u_bank0.u_macro/rd_out[49] (fakeram_256x64)
        1    0.4950    0.0159    0.0364    0.5594 v _122247_/Y (AO32x1_ASAP7_75t_L)
        3    1.3335    0.0228    0.0404    0.5997 v _122248_/Y (AO221x1_ASAP7_75t_L)
        1    0.5621    0.0167    0.0301    0.6298 v _137387_/Y (AO32x1_ASAP7_75t_SL)
        1    1.5276    0.0228    0.0332    0.6631 v _137388_/Y (AO221x1_ASAP7_75t_SL)
       ...
        1    1.9322    0.0695    0.0377    0.9156 ^ _190873_/CON (FAx1_ASAP7_75t_SL)
        2    1.4585    0.0494    0.0246    0.9402 v _196175_/CON (FAx1_ASAP7_75t_SL)
        2    1.5701    0.0190    0.0325    0.9727 v _196177_/Y (AO21x1_ASAP7_75t_SL)
        2    1.5166    0.0156    0.0281    1.0008 v _196178_/Y (MAJx2_ASAP7_75t_SL)
        2    1.9430    0.0170    0.0286    1.0294 v _196210_/Y (MAJx2_ASAP7_75t_SL)
        2    1.4185    0.0304    0.0148    1.0442 ^ _196212_/Y (AOI21x1_ASAP7_75t_SL)
        2    1.8318    0.0238    0.0236    1.0678 ^ _199073_/Y (AO21x1_ASAP7_75t_SL)
        3    2.6912    0.0263    0.0153    1.0831 v _200825_/Y (AOI21x1_ASAP7_75t_SL)
        2    1.8775    0.0303    0.0184    1.1015 ^ _200830_/Y (OAI21x1_ASAP7_75t_SL)
        4    2.6736    0.0275    0.0159    1.1174 v _200831_/Y (OAI21x1_ASAP7_75t_SL)
        2    2.0723    0.0379    0.0250    1.1423 ^ _200832_/Y (NAND2x1_ASAP7_75t_L)
        1    0.5258    0.0219    0.0268    1.1691 ^ _200835_/Y (XNOR2x1_ASAP7_75t_L)
                       0.0219    0.0000    1.1692 ^ gen_lane[2].u_lane.u_trellis.rate_m[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.1692   data arrival time
                                           0.0118   slack (MET)

Scan chain links (SI pins), hold FF (sign-off's report, ns)::

   Startpoint: scan_in[59]
   Endpoint: gen_lane[0].u_lane.u_context.prod_low[0]$_DFF_P_
                                 0.0000    0.1522 v input external delay
        1    5.4729    0.0135    0.0059    0.1581 v scan_in[59] (in)
        1    7.7223    0.0163    0.0229    0.1810 v load_slew7708/Y (BUFx4_ASAP7_75t_R)
                       0.0287    0.0072    0.1881 v gen_lane[0].u_lane.u_context.prod_low[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.1881   data arrival time
                                           0.0055   slack (MET)

Limits
------

* Only the reference layout was run. The target read copies of its netlist
  and of the sign-off SPEF, liberty copies and timing reports, in a build
  folder of its own. A whole ``make path-classes`` took 4 min 23 s of wall
  time, with SS on two threads and FF on one, side by side. Its output matched
  the one given here line for line.
* The shift mode and the TT corner were not timed. Scan links are judged in
  the functional mode, as sign-off's FF report does.
* The wire share counts net RC delay only. The load of a long wire appears as
  cell delay, so a wire-bound path such as the crossbar read shows only 1%.
* A class whose ``-to`` side is open (broadcast, macro outputs) reaches every
  endpoint of its starts. The bank-address setup path starts in ``u_config``
  (the ring's bank access) and not in a lane request.
* Hold buffers are classed by the worst path through them. A buffer shared by
  several paths counts once, in the class of the worst of them.
