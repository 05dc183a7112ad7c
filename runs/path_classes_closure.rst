Path classes
============

Written by make path-classes from build/rdoq/results/asap7/rdoq/base/6_final.v with the parasitics and reports of the sign-off run in build/signoff/rdoq. Setup is timed at SS and hold at FF, in ps. Wire share is the wire delay over the data path delay, clock-to-output included.

Setup at SS
-----------

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Sign-off at endpoint
     - Cells
     - Wire share
     - Startpoint
     - Endpoint
   * - Rate-bank read into the trellis input flops
     - +21.3
     - +21.3
     - 21
     - 1%
     - ``u_xbar_a.u_bank2.u_macro``
     - ``gen_lane[0].u_lane.u_trellis.rate_m[17]$_DFF_P_/D``
   * - Bank address and grant into the rate banks
     - +117.1
     - +117.1
     - 22
     - 1%
     - ``u_config.op_kind[0]$_DFF_P_``
     - ``u_xbar_a.u_bank0.u_macro/addr_in[4]``
   * - Lambda-rate products and squares
     - +16.9
     - +16.9
     - 33
     - 1%
     - ``gen_lane[2].u_lane.u_trellis.rate_slot$_DFF_P_``
     - ``gen_lane[2].u_lane.u_trellis.prod_rate_q_high[25]$_DFF_P_/D``
   * - Trellis add, compare and select
     - +26.3
     - +26.3
     - 35
     - 1%
     - ``gen_lane[1].u_lane.u_trellis.cost_m[4]$_DFF_P_``
     - ``gen_lane[1].u_lane.u_trellis.pick_margin[39]$_DFF_P_/D``
   * - Corner-stage broadcast to the far lanes
     - +110.0
     - +110.0
     - 16
     - 5%
     - ``lane_blk_size[0]$_DFF_P_``
     - ``gen_lane[0].u_lane.u_transform.u_kernel.u[1][12]$_DFFE_PP_/D``
   * - Kernel
     - +19.5
     - +19.5
     - 24
     - 0%
     - ``gen_lane[2].u_lane.u_transform.u_kernel.r1_v[1][4]$_DFF_P_``
     - ``gen_lane[2].u_lane.u_transform.u_kernel.r2[3][14]$_DFF_P_/D``
   * - Residual ports
     - +81.3
     - +81.3
     - 7
     - 18%
     - ``rst_n``
     - ``res_ready``
   * - Decision ports
     - +38.7
     - +38.7
     - 5
     - 22%
     - ``rst_n``
     - ``dec_valid``
   * - Level ports
     - +43.1
     - +43.1
     - 6
     - 17%
     - ``rst_n``
     - ``lvl_valid``
   * - Coefficient ports
     - +131.2
     - +131.2
     - 7
     - 8%
     - ``rst_n``
     - ``coef_valid``
   * - Ring ports
     - +5228.3
     - +5228.3
     - 10
     - 3%
     - ``ring_in_valid``
     - ``u_ring.ring_out_data[14]$_DFF_P_/D``
   * - Flop to macro
     - +56.0
     - +56.0
     - 24
     - 1%
     - ``gen_lane[0].u_lane.u_scan.u_macro``
     - ``gen_lane[0].u_lane.u_coefbuf.u_macro/ren_in``
   * - Macro to flop or macro
     - +21.3
     - +21.3
     - 21
     - 1%
     - ``u_xbar_a.u_bank2.u_macro``
     - ``gen_lane[0].u_lane.u_trellis.rate_m[17]$_DFF_P_/D``
   * - Scan chain links (SI pins)
     - +295.1
     - +295.1
     - 3
     - 10%
     - ``scan_in[24]``
     - ``gen_lane[2].u_lane.u_transform.u_kernel.r1_x[0][12]$_DFF_P_/SI``

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Sign-off at endpoint
     - Cells
     - Wire share
     - Startpoint
     - Endpoint
   * - Rate-bank read into the trellis input flops
     - +183.1
     - +52.5
     - 2
     - 1%
     - ``u_xbar_a.u_bank0.u_macro``
     - ``gen_lane[1].u_lane.u_trellis.rate_0[1]$_DFF_P_/D``
   * - Bank address and grant into the rate banks
     - +16.4
     - +16.4
     - 5
     - 1%
     - ``u_config.op_data[25]$_DFF_P_``
     - ``u_xbar_a.u_bank3.u_macro/wd_in[25]``
   * - Lambda-rate products and squares
     - +12.7
     - +12.7
     - 2
     - 0%
     - ``gen_lane[0].u_lane.u_trellis.rate_level[6]$_DFF_P_``
     - ``gen_lane[0].u_lane.u_trellis.prod_level[6]$_DFF_P_/D``
   * - Trellis add, compare and select
     - +17.2
     - +17.2
     - 2
     - 1%
     - ``gen_lane[2].u_lane.u_trellis.cost_slot$_DFF_P_``
     - ``gen_lane[2].u_lane.u_trellis.pick_slot$_DFF_P_/D``
   * - Corner-stage broadcast to the far lanes
     - +13.6
     - +13.6
     - 2
     - 1%
     - ``lane_step_data[2][21]$_DFF_P_``
     - ``gen_lane[2].u_lane.u_transform.u_quant.gen_step[1].entry[21]$_DFF_P_/D``
   * - Kernel
     - +14.4
     - +14.4
     - 2
     - 1%
     - ``gen_lane[1].u_lane.u_transform.u_kernel.pass2$_DFF_P_``
     - ``gen_lane[1].u_lane.u_transform.u_kernel.pass3$_DFF_P_/D``
   * - Residual ports
     - +18.7
     - +18.7
     - 3
     - 6%
     - ``res_plane``
     - ``u_front.in_plane$_DFF_P_/D``
   * - Decision ports
     - +39.3
     - +39.3
     - 3
     - 1%
     - ``dec_ready``
     - ``u_compare.skid_valid$_DFFE_PP_/D``
   * - Level ports
     - +31.4
     - +31.4
     - 3
     - 13%
     - ``lvl_ready``
     - ``u_output.lvl_skid_valid$_DFFE_PP_/D``
   * - Coefficient ports
     - +21.4
     - +21.4
     - 5
     - 0%
     - ``coef_ready``
     - ``u_output.coef_valid$_DFFE_PP_/D``
   * - Ring ports
     - +18.8
     - +18.8
     - 2
     - 19%
     - ``ring_in_valid``
     - ``u_ring.prev_position[1]$_DFFE_PP_/D``
   * - Flop to macro
     - +13.7
     - +13.7
     - 3
     - 13%
     - ``gen_lane[2].u_lane.u_context.walk_index[5]$_DFFE_PP_``
     - ``gen_lane[2].u_lane.u_scan.u_macro/addr_in[5]``
   * - Macro to flop or macro
     - +183.1
     - +52.5
     - 2
     - 1%
     - ``u_xbar_a.u_bank0.u_macro``
     - ``gen_lane[1].u_lane.u_trellis.rate_0[1]$_DFF_P_/D``
   * - Scan chain links (SI pins)
     - +10.2
     - +10.2
     - 2
     - 0%
     - ``gen_lane[2].u_lane.u_transform.u_row_pass.skid[1][104]$_DFFE_PP_``
     - ``gen_lane[2].u_lane.u_transform.u_row_pass.skid[0][104]$_DFFE_PP_/SI``

Overall worst path
------------------

* SS: +16.92 ps from ``gen_lane[2].u_lane.u_trellis.rate_slot$_DFF_P_`` to ``gen_lane[2].u_lane.u_trellis.prod_rate_q_high[25]$_DFF_P_/D``; sign-off's worst +16.92 ps, difference -0.00 ps; its report's worst path runs from ``gen_lane[2].u_lane.u_trellis.rate_slot$_DFF_P_`` to ``gen_lane[2].u_lane.u_trellis.prod_rate_q_high[25]$_DFF_P_``.
* FF: +10.19 ps from ``gen_lane[2].u_lane.u_transform.u_row_pass.skid[1][104]$_DFFE_PP_`` to ``gen_lane[2].u_lane.u_transform.u_row_pass.skid[0][104]$_DFFE_PP_/SI``; sign-off's worst +10.19 ps, difference -0.00 ps; its report's worst path runs from ``gen_lane[2].u_lane.u_transform.u_row_pass.skid[1][104]$_DFFE_PP_`` to ``gen_lane[2].u_lane.u_transform.u_row_pass.skid[0][104]$_DFFE_PP_``.

Hold buffers by class
---------------------

Each buffer goes with the worst hold path through it at FF, and that path with the first class above that holds both of its ends.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Cells
     - Worst hold slack through them
   * - Bank address and grant into the rate banks
     - 397
     - 202 BUFx2_ASAP7_75t_R, 195 BUFx4_ASAP7_75t_R
     - +16.4
   * - Lambda-rate products and squares
     - 56
     - 53 BUFx2_ASAP7_75t_R, 3 BUFx4_ASAP7_75t_R
     - +19.9
   * - Trellis add, compare and select
     - 5
     - 5 BUFx2_ASAP7_75t_R
     - +25.4
   * - Corner-stage broadcast to the far lanes
     - 5
     - 5 BUFx2_ASAP7_75t_R
     - +22.2
   * - Residual ports
     - 175
     - 68 BUFx2_ASAP7_75t_R, 107 BUFx4_ASAP7_75t_R
     - +18.7
   * - Decision ports
     - 1
     - 1 BUFx2_ASAP7_75t_R
     - +45.0
   * - Level ports
     - 1
     - 1 BUFx4_ASAP7_75t_R
     - +38.7
   * - Coefficient ports
     - 4
     - 4 BUFx4_ASAP7_75t_R
     - +21.4
   * - Ring ports
     - 1
     - 1 BUFx2_ASAP7_75t_R
     - +22.9
   * - Flop to macro
     - 1058
     - 675 BUFx2_ASAP7_75t_R, 383 BUFx4_ASAP7_75t_R
     - +15.7
   * - Scan chain links (SI pins)
     - 2061
     - 1571 BUFx2_ASAP7_75t_R, 490 BUFx4_ASAP7_75t_R
     - +10.2
   * - Other flop to flop
     - 400
     - 325 BUFx2_ASAP7_75t_R, 75 BUFx4_ASAP7_75t_R
     - +16.8
   * - All
     - 4164
     - 
     - 

Clock insertion at SS
---------------------

The latest of 15105 clk sinks, ``gen_lane[2].u_lane.u_transpose.u_macro/rclk``, at 300.7 ps late (wire 47.9 ps, cells and source 252.8 ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Instance
     - Cell
     - Wire in (ps)
     - Cell (ps)
     - Arrival (ps)
   * - 0
     - ``clk``
     - in
     - 0.0
     - 3.0
     - 3.0
   * - 1
     - ``clkbuf_0_clk``
     - BUFx12_ASAP7_75t_SL
     - 0.0
     - 25.0
     - 28.0
   * - 2
     - ``clkbuf_1_0__f_clk``
     - BUFx12_ASAP7_75t_SL
     - 11.5
     - 37.2
     - 76.7
   * - 3
     - ``clkbuf_2_1_0_clk``
     - BUFx12_ASAP7_75t_SL
     - 13.5
     - 29.9
     - 120.1
   * - 4
     - ``clkbuf_3_1__f_clk``
     - BUFx12_ASAP7_75t_SL
     - 0.1
     - 22.7
     - 142.9
   * - 5
     - ``clkbuf_leaf_26_clk``
     - BUFx12_ASAP7_75t_SL
     - 0.6
     - 32.3
     - 175.8
   * - 6
     - ``clkbuf_5_9_0_clk``
     - BUFx12_ASAP7_75t_SL
     - 9.8
     - 28.3
     - 213.9
   * - 7
     - ``clkbuf_6_3__f_clk``
     - BUFx12_ASAP7_75t_SL
     - 0.2
     - 29.4
     - 243.5
   * - 8
     - ``clkbuf_macro_8``
     - BUFx12_ASAP7_75t_SL
     - 6.8
     - 44.9
     - 295.3
   * - sink
     - ``gen_lane[2].u_lane.u_transpose.u_macro/rclk``
     - 
     - 5.4
     - 0.0
     - 300.7

The earliest of 15105 clk sinks, ``gen_lane[0].u_lane.u_context.read_index[5]$_DFF_P_/CLK``, at 258.8 ps late (wire 36.0 ps, cells and source 222.8 ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Instance
     - Cell
     - Wire in (ps)
     - Cell (ps)
     - Arrival (ps)
   * - 0
     - ``clk``
     - in
     - 0.0
     - 3.0
     - 3.0
   * - 1
     - ``clkbuf_0_clk``
     - BUFx12_ASAP7_75t_SL
     - 0.0
     - 25.0
     - 28.0
   * - 2
     - ``clkbuf_1_0__f_clk``
     - BUFx12_ASAP7_75t_SL
     - 11.5
     - 37.2
     - 76.7
   * - 3
     - ``clkbuf_leaf_1_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.1
     - 35.9
     - 120.7
   * - 4
     - ``clkbuf_3_0__f_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.6
     - 30.2
     - 159.5
   * - 5
     - ``clkbuf_leaf_18_clk``
     - BUFx12_ASAP7_75t_SL
     - 0.9
     - 30.2
     - 190.5
   * - 6
     - ``gen_lane[0].u_lane.u_context.u_read_gate.u_icg``
     - ICGx1_ASAP7_75t_R
     - 5.9
     - 32.4
     - 228.9
   * - 7
     - ``clkbuf_0__016507_``
     - BUFx12_ASAP7_75t_SL
     - 0.2
     - 29.0
     - 258.0
   * - sink
     - ``gen_lane[0].u_lane.u_context.read_index[5]$_DFF_P_/CLK``
     - 
     - 0.8
     - 0.0
     - 258.8

Both paths share their first 3 points.

Worst path of each class
------------------------

Rate-bank read into the trellis input flops, setup SS (sign-off's report, ns)::

   Startpoint: u_xbar_a.u_bank2.u_macro
   Endpoint: gen_lane[0].u_lane.u_trellis.rate_m[17]$_DFF_P_
                       0.0255    0.0032    0.2817 ^ u_xbar_a.u_bank2.u_macro/clk (fakeram_256x64)
        4   11.4170    0.0118    0.2398    0.5215 v u_xbar_a.u_bank2.u_macro/rd_out[0] (fakeram_256x64)
        1    0.5013    0.0160    0.0422    0.5637 v _139268_/Y (AO32x1_ASAP7_75t_L)
        1    0.7732    0.0182    0.0368    0.6005 v _150345_/Y (AO221x1_ASAP7_75t_L)
        3    1.7643    0.0257    0.0184    0.6188 ^ _150346_/Y (INVx1_ASAP7_75t_L)
        1    0.8459    0.0176    0.0380    0.6568 ^ _163457_/Y (OA22x2_ASAP7_75t_R)
       ...
        1    1.9179    0.0768    0.0472    0.8301 ^ _175608_/CON (FAx1_ASAP7_75t_L)
        2    1.9355    0.0729    0.0284    0.8585 v _184699_/CON (FAx1_ASAP7_75t_SL)
        1    1.7964    0.0187    0.0374    0.8959 v _184705_/Y (MAJx2_ASAP7_75t_SL)
        1    1.8460    0.0713    0.0388    0.9347 ^ _184706_/CON (FAx1_ASAP7_75t_L)
        2    1.0894    0.0475    0.0299    0.9645 v _184708_/CON (FAx1_ASAP7_75t_L)
        2    1.6803    0.0220    0.0384    1.0029 v _184710_/Y (AO32x1_ASAP7_75t_SL)
        2    1.9903    0.0181    0.0300    1.0329 v _184713_/Y (MAJx2_ASAP7_75t_SL)
        3    1.9230    0.0416    0.0193    1.0522 ^ _190732_/Y (OAI22x1_ASAP7_75t_SL)
        2    1.1341    0.0241    0.0382    1.0903 ^ _190739_/Y (AO331x1_ASAP7_75t_L)
        4    2.9451    0.0366    0.0351    1.1254 ^ _198961_/Y (AO32x1_ASAP7_75t_SL)
        2    2.0686    0.0169    0.0273    1.1527 ^ _201062_/Y (OR2x2_ASAP7_75t_SL)
        1    0.5469    0.0136    0.0223    1.1750 ^ _201063_/Y (AO32x1_ASAP7_75t_SL)
                       0.0137    0.0001    1.1750 ^ gen_lane[0].u_lane.u_trellis.rate_m[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.1750   data arrival time
                                           0.0213   slack (MET)

Rate-bank read into the trellis input flops, hold FF (this run, ps)::

   Startpoint: u_xbar_a.u_bank0.u_macro
   Endpoint: gen_lane[1].u_lane.u_trellis.rate_0[1]$_DFF_P_
                      15.4644    2.7127  159.6944 ^ u_xbar_a.u_bank0.u_macro/clk (fakeram_256x64)
        5    7.5236   10.1114  196.2000  355.8944 v u_xbar_a.u_bank0.u_macro/rd_out[1] (fakeram_256x64)
        3    1.6630   10.3391   16.6181  372.5125 v _154020_/Y (AO221x1_ASAP7_75t_SL)
                      10.3391    0.0814  372.5939 v gen_lane[1].u_lane.u_trellis.rate_0[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                         372.5939   data arrival time
                                         183.0527   slack (MET)

Bank address and grant into the rate banks, setup SS (this run, ps)::

   Startpoint: u_config.op_kind[0]$_DFF_P_
   Endpoint: u_xbar_a.u_bank0.u_macro
                      17.1342    0.8289  264.9661 ^ u_config.op_kind[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.4351   39.9517   88.7424  353.7085 v u_config.op_kind[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        6    4.0623   50.2700   31.5058  385.2143 ^ _119765_/Y (INVx1_ASAP7_75t_SL)
        3    2.0472   26.3356   23.8112  409.0255 ^ _119899_/Y (OR3x1_ASAP7_75t_SL)
        2    1.6166   21.6201   24.3449  433.3704 ^ _119904_/Y (AO21x1_ASAP7_75t_SL)
        2    1.3603   12.7399   21.4921  454.8625 ^ _119905_/Y (OR2x2_ASAP7_75t_SL)
       ...
        5    2.4730   17.5271   27.6237  633.2296 v _135232_/Y (OR2x2_ASAP7_75t_SL)
        3    1.7368   23.0424   32.2299  665.4595 v _135237_/Y (OR3x1_ASAP7_75t_SL)
        4    3.0185   17.6830   28.3510  693.8105 v _146978_/Y (AND2x2_ASAP7_75t_SL)
        7    4.0524   32.5961   49.8717  743.6823 v _146982_/Y (OR2x2_ASAP7_75t_R)
        2    1.3314   15.1187   40.1104  783.7927 v _146984_/Y (AND2x2_ASAP7_75t_R)
        2    0.9827   12.6688   28.1781  811.9707 v _147221_/Y (OR2x2_ASAP7_75t_L)
        2    1.2190   13.6332   21.9402  833.9109 v _147222_/Y (OA21x2_ASAP7_75t_L)
        8    4.3905   41.7808   34.6320  868.5430 v _147224_/Y (AND3x1_ASAP7_75t_L)
        1    0.7738   22.0886   68.6305  937.1735 v _147230_/Y (AO332x1_ASAP7_75t_R)
        1    0.5902   10.7758   32.5733  969.7467 v hold24961/Y (BUFx2_ASAP7_75t_R)
        1    1.8880   28.7377   41.6657 1011.4124 v _147231_/Y (AO21x1_ASAP7_75t_R)
        1    5.1386   34.2538   49.4802 1060.8926 v hold25610/Y (BUFx2_ASAP7_75t_R)
                      25.6904    0.5070 1061.3997 v u_xbar_a.u_bank0.u_macro/addr_in[4] (fakeram_256x64)
                                        1061.3997   data arrival time
                                         117.0771   slack (MET)

Bank address and grant into the rate banks, hold FF (this run, ps)::

   Startpoint: u_config.op_data[25]$_DFF_P_
   Endpoint: u_xbar_a.u_bank3.u_macro
                      10.1911    0.5192  144.9963 ^ u_config.op_data[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.6890   18.9369   37.4770  182.4733 v u_config.op_data[25]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        2    1.1163    8.3936    7.0930  189.5663 ^ _128429_/Y (INVx2_ASAP7_75t_R)
        1    0.4919    6.3317   16.0181  205.5844 ^ hold13262/Y (BUFx4_ASAP7_75t_R)
        1    0.5081    6.3570   15.3714  220.9558 ^ hold13263/Y (BUFx4_ASAP7_75t_R)
        1    5.1087   18.8589   17.6004  238.5562 ^ hold13264/Y (BUFx2_ASAP7_75t_R)
                      14.1661    0.4544  239.0107 ^ u_xbar_a.u_bank3.u_macro/wd_in[25] (fakeram_256x64)
                                         239.0107   data arrival time
                                          16.3896   slack (MET)

Lambda-rate products and squares, setup SS (sign-off's report, ns)::

   Startpoint: gen_lane[2].u_lane.u_trellis.rate_slot$_DFF_P_
   Endpoint: gen_lane[2].u_lane.u_trellis.prod_rate_q_high[25]$_DFF_P_
                       0.0296    0.0057    0.2737 ^ gen_lane[2].u_lane.u_trellis.rate_slot$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
        1    2.9008    0.0335    0.0616    0.3352 v gen_lane[2].u_lane.u_trellis.rate_slot$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
       12   10.0144    0.0302    0.0195    0.3548 ^ rebuffer3077/Y (INVx5_ASAP7_75t_SL)
        1    0.6114    0.0143    0.0083    0.3631 v _141523_/Y (NAND2x1_ASAP7_75t_SL)
        1    8.4930    0.0421    0.0309    0.3940 v remap9024/Y (OA21x2_ASAP7_75t_SL)
       11   18.2153    0.0324    0.0374    0.4314 v rebuffer8676/Y (BUFx6f_ASAP7_75t_SL)
       ...
        2    2.0116    0.0196    0.0287    0.9111 v _197056_/Y (MAJx2_ASAP7_75t_SL)
        2    1.7385    0.0480    0.0175    0.9286 ^ _197058_/Y (OAI22x1_ASAP7_75t_SL)
        2    2.0545    0.0284    0.0148    0.9434 v _197061_/Y (AOI21x1_ASAP7_75t_SL)
        2    2.0141    0.0283    0.0411    0.9844 v _197124_/Y (OA331x1_ASAP7_75t_SL)
        2    2.0020    0.0291    0.0431    1.0275 v _197139_/Y (OA332x1_ASAP7_75t_SL)
        2    1.5699    0.0340    0.0194    1.0470 ^ _199026_/Y (OAI22x1_ASAP7_75t_SL)
        3    2.4663    0.0273    0.0154    1.0624 v _199027_/Y (AOI21x1_ASAP7_75t_SL)
        2    1.8897    0.0307    0.0186    1.0810 ^ _199030_/Y (OAI21x1_ASAP7_75t_SL)
        2    1.8583    0.0293    0.0131    1.0941 v _199032_/Y (AOI21x1_ASAP7_75t_SL)
        1    1.5309    0.0282    0.0173    1.1114 ^ remap11161/Y (OAI21x1_ASAP7_75t_SL)
        1    0.9269    0.0585    0.0201    1.1316 v _200946_/CON (FAx1_ASAP7_75t_SL)
        1    0.5261    0.0126    0.0390    1.1706 ^ _200948_/Y (XOR2x2_ASAP7_75t_SL)
                       0.0126    0.0000    1.1706 ^ gen_lane[2].u_lane.u_trellis.prod_rate_q_high[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.1706   data arrival time
                                           0.0169   slack (MET)

Lambda-rate products and squares, hold FF (this run, ps)::

   Startpoint: gen_lane[0].u_lane.u_trellis.rate_level[6]$_DFF_P_
   Endpoint: gen_lane[0].u_lane.u_trellis.prod_level[6]$_DFF_P_
                      16.8970    2.2711  152.6043 ^ gen_lane[0].u_lane.u_trellis.rate_level[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.8671   20.2136   40.7566  193.3609 ^ gen_lane[0].u_lane.u_trellis.rate_level[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1    0.8205    9.0894    7.5515  200.9124 v _121523_/Y (INVx1_ASAP7_75t_R)
                       9.0911    0.0655  200.9778 v gen_lane[0].u_lane.u_trellis.prod_level[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                         200.9778   data arrival time
                                          12.6875   slack (MET)

Trellis add, compare and select, setup SS (this run, ps)::

   Startpoint: gen_lane[1].u_lane.u_trellis.cost_m[4]$_DFF_P_
   Endpoint: gen_lane[1].u_lane.u_trellis.pick_margin[39]$_DFF_P_
                      27.5819    1.4904  274.2092 ^ gen_lane[1].u_lane.u_trellis.cost_m[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        4    2.0200   38.4468   72.2052  346.4144 ^ gen_lane[1].u_lane.u_trellis.cost_m[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        4    2.8621   32.5964   25.6819  372.0963 v _125003_/Y (INVx1_ASAP7_75t_L)
        2    1.1148   18.2525   39.1295  411.2258 v _125368_/Y (AO22x1_ASAP7_75t_L)
        1    0.6250   15.3139   28.7507  439.9766 v _125369_/Y (AO221x1_ASAP7_75t_SL)
        1    0.9989   13.5463   22.5805  462.5570 v _149925_/Y (AO21x1_ASAP7_75t_SL)
       ...
        2    1.5521   28.5930   17.4707  926.7280 ^ _199111_/Y (AOI21x1_ASAP7_75t_SL)
        1    1.1078   18.2877   10.4543  937.1823 v _199112_/Y (OAI21x1_ASAP7_75t_SL)
        2    1.8150   28.8296   19.6895  956.8718 ^ _201130_/Y (NAND2x1_ASAP7_75t_SL)
        2    1.6377   21.3782   12.2657  969.1376 v _201131_/Y (AOI21x1_ASAP7_75t_SL)
        4    3.2661   41.5478   23.3275  992.4650 ^ _201501_/Y (OAI21x1_ASAP7_75t_SL)
        1    1.0383   23.1877   13.9844 1006.4494 v remap24378/Y (AOI21x1_ASAP7_75t_SL)
        2    1.0853   22.9282   14.4263 1020.8757 ^ remap24379/Y (OAI21x1_ASAP7_75t_SL)
        2    1.5928   23.5219   28.2441 1049.1198 ^ _201505_/Y (AO32x1_ASAP7_75t_SL)
        4    2.4286   20.7100   28.1571 1077.2770 ^ _201507_/Y (MAJx2_ASAP7_75t_SL)
        6    3.5806   22.9666   32.2381 1109.5150 v _201509_/Y (XOR2x2_ASAP7_75t_SL)
        1    0.9537   15.7204   29.9382 1139.4532 v remap24438/Y (OR3x1_ASAP7_75t_SL)
        1    0.5473   10.8538   31.2339 1170.6871 ^ remap24439/Y (XOR2x2_ASAP7_75t_SL)
                      10.8539    0.0346 1170.7218 ^ gen_lane[1].u_lane.u_trellis.pick_margin[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                        1170.7218   data arrival time
                                          26.3100   slack (MET)

Trellis add, compare and select, hold FF (this run, ps)::

   Startpoint: gen_lane[2].u_lane.u_trellis.cost_slot$_DFF_P_
   Endpoint: gen_lane[2].u_lane.u_trellis.pick_slot$_DFF_P_
                      12.6132    1.0331  152.7057 ^ gen_lane[2].u_lane.u_trellis.cost_slot$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.5459   18.0881   38.5389  191.2446 ^ gen_lane[2].u_lane.u_trellis.cost_slot$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1    1.0408    9.8424    8.0371  199.2817 v _122842_/Y (INVx1_ASAP7_75t_R)
                       9.8532    0.1943  199.4760 v gen_lane[2].u_lane.u_trellis.pick_slot$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                         199.4760   data arrival time
                                          17.2456   slack (MET)

Corner-stage broadcast to the far lanes, setup SS (this run, ps)::

   Startpoint: lane_blk_size[0]$_DFF_P_
   Endpoint: gen_lane[0].u_lane.u_transform.u_kernel.u[1][12]$_DFFE_PP_
                      27.5631    2.2100  268.6465 ^ lane_blk_size[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.2572   37.5760   90.3874  359.0339 v lane_blk_size[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        6    4.9670   59.7429   34.2185  393.2524 ^ _117421_/Y (INVx1_ASAP7_75t_SL)
        1    1.1515   24.1114   15.4119  408.6643 v remap8991/Y (INVx1_ASAP7_75t_SL)
        1    0.6488   38.1306   13.7110  422.3753 ^ remap8992/Y (AOI21x1_ASAP7_75t_SL)
        5    5.0772   35.9043   29.4685  451.8438 ^ _117566_/Y (AO21x2_ASAP7_75t_SL)
        5    5.5013   34.9486   32.5311  484.3749 ^ _117569_/Y (AO21x2_ASAP7_75t_SL)
        3    8.8363   53.3487   40.9756  525.3504 ^ _117570_/Y (AND2x2_ASAP7_75t_SL)
        9    7.2441   41.1942   30.0608  555.4112 v rebuffer3804/Y (INVx2_ASAP7_75t_SL)
        8    6.8633   61.1392   58.7171  614.1284 v remap9262/Y (OR3x1_ASAP7_75t_SL)
       33   25.7357   77.1366   50.8174  664.9457 v rebuffer4240/Y (BUFx3_ASAP7_75t_SL)
       33   25.9562   78.9629   73.5217  738.4675 v rebuffer4239/Y (BUFx3_ASAP7_75t_SL)
        1    0.4579   22.3823   90.1019  828.5693 v _133524_/Y (OA332x1_ASAP7_75t_R)
        1    0.9177   21.3736   61.8276  890.3969 v _133525_/Y (OA211x2_ASAP7_75t_R)
        3    6.4086  106.1118   59.2791  949.6760 ^ _133526_/Y (NAND2x1_ASAP7_75t_R)
        1    0.7793   27.1090   74.9699 1024.6459 ^ _157745_/Y (AO332x1_ASAP7_75t_R)
        1    0.5468   21.0332   40.5351 1065.1810 ^ _170972_/Y (AO32x1_ASAP7_75t_R)
                      21.0334    0.0359 1065.2169 ^ gen_lane[0].u_lane.u_transform.u_kernel.u[1][12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                        1065.2169   data arrival time
                                         109.9836   slack (MET)

Corner-stage broadcast to the far lanes, hold FF (this run, ps)::

   Startpoint: lane_step_data[2][21]$_DFF_P_
   Endpoint: gen_lane[2].u_lane.u_transform.u_quant.gen_step[1].entry[21]$_DFF_P_
                      15.9927    1.2858  150.2080 ^ lane_step_data[2][21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.8530   20.1390   40.4712  190.6791 ^ lane_step_data[2][21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        2    1.1172   10.6094    8.6925  199.3716 v _130119_/Y (INVx1_ASAP7_75t_R)
                      10.6107    0.0640  199.4355 v gen_lane[2].u_lane.u_transform.u_quant.gen_step[1].entry[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                         199.4355   data arrival time
                                          13.5970   slack (MET)

Kernel, setup SS (sign-off's report, ns)::

   Startpoint: gen_lane[2].u_lane.u_transform.u_kernel.r1_v[1][4]$_DFF_P_
   Endpoint: gen_lane[2].u_lane.u_transform.u_kernel.r2[3][14]$_DFF_P_
                       0.0382    0.0026    0.2703 ^ gen_lane[2].u_lane.u_transform.u_kernel.r1_v[1][4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        1    0.5492    0.0223    0.0620    0.3323 v gen_lane[2].u_lane.u_transform.u_kernel.r1_v[1][4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        5    7.7501    0.0346    0.0348    0.3671 v rebuffer10878/Y (BUFx2_ASAP7_75t_SL)
        2    4.0037    0.0483    0.0309    0.3981 ^ rebuffer8251/Y (INVx1_ASAP7_75t_SL)
        1    2.0853    0.0502    0.0332    0.4313 v _126989_/CON (FAx1_ASAP7_75t_SL)
        1    1.5790    0.0688    0.0274    0.4586 ^ _126989_/SN (FAx1_ASAP7_75t_SL)
       ...
        2    1.1361    0.0506    0.0588    0.7892 v _151750_/SN (FAx1_ASAP7_75t_L)
        2    2.0527    0.0245    0.0392    0.8285 v _151753_/Y (AO21x1_ASAP7_75t_L)
        2    2.4612    0.1030    0.0590    0.8875 ^ _151755_/CON (FAx1_ASAP7_75t_R)
        2    1.3321    0.0182    0.0389    0.9264 ^ _151768_/Y (MAJx2_ASAP7_75t_L)
        4    2.8105    0.0250    0.0166    0.9430 v _151769_/Y (INVx1_ASAP7_75t_SL)
        3    2.9855    0.0341    0.0517    0.9947 v _164475_/Y (AO32x1_ASAP7_75t_L)
        2    2.4694    0.0273    0.0381    1.0328 v _164493_/Y (AO21x1_ASAP7_75t_L)
        2    2.1776    0.0249    0.0351    1.0679 v _185937_/Y (AO21x1_ASAP7_75t_L)
        3    1.4264    0.0186    0.0312    1.0991 v _185967_/Y (AO21x1_ASAP7_75t_L)
        1    1.5118    0.0192    0.0300    1.1291 v _185977_/Y (AO21x1_ASAP7_75t_L)
        1    0.4267    0.0152    0.0308    1.1599 v remap24276/Y (XNOR2x1_ASAP7_75t_R)
        1    0.5774    0.0164    0.0302    1.1901 v remap24277/Y (AO22x1_ASAP7_75t_L)
                       0.0164    0.0000    1.1901 v gen_lane[2].u_lane.u_transform.u_kernel.r2[3][14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.1901   data arrival time
                                           0.0195   slack (MET)

Kernel, hold FF (this run, ps)::

   Startpoint: gen_lane[1].u_lane.u_transform.u_kernel.pass2$_DFF_P_
   Endpoint: gen_lane[1].u_lane.u_transform.u_kernel.pass3$_DFF_P_
                      20.5633    1.5209  149.2032 ^ gen_lane[1].u_lane.u_transform.u_kernel.pass2$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        2    1.8427   16.4673   29.1541  178.3573 ^ gen_lane[1].u_lane.u_transform.u_kernel.pass2$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        4    3.1124   10.7734    5.9984  184.3557 v _120108_/Y (INVx2_ASAP7_75t_SL)
                      10.8013    0.3021  184.6578 v gen_lane[1].u_lane.u_transform.u_kernel.pass3$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
                                         184.6578   data arrival time
                                          14.4093   slack (MET)

Residual ports, setup SS (sign-off's report, ns)::

   Startpoint: rst_n
   Endpoint: res_ready
                                 0.0000    0.2717 v input external delay
        1    6.1576    0.0298    0.0141    0.2858 v rst_n (in)
        1    9.9068    0.0215    0.0250    0.3108 v input813/Y (BUFx6f_ASAP7_75t_SL)
        4   11.4229    0.0288    0.0213    0.3321 ^ rebuffer8123/Y (INVx6_ASAP7_75t_SL)
        2    9.1778    0.0384    0.0334    0.3655 ^ rebuffer10858/Y (BUFx3_ASAP7_75t_SL)
        2    2.9165    0.0205    0.0322    0.3978 ^ rebuffer10859/Y (BUFx2_ASAP7_75t_SL)
        1    1.1999    0.0254    0.0175    0.4153 v _118964_/Y (NOR2x1_ASAP7_75t_L)
        1   16.4220    0.0941    0.0382    0.4535 ^ rebuffer8784/Y (INVx2_ASAP7_75t_SL)
        1   16.5664    0.0770    0.0536    0.5070 v rebuffer8785/Y (INVx3_ASAP7_75t_SL)
                       0.0826    0.0116    0.5187 v res_ready (out)
                                           0.5187   data arrival time
                                           0.0813   slack (MET)

Residual ports, hold FF (this run, ps)::

   Startpoint: res_plane
   Endpoint: u_front.in_plane$_DFF_P_
                                 0.0000  150.6109 v input external delay
        1    3.5604   10.6114    4.0885  154.6994 v res_plane (in)
        1    4.4823   16.6039   17.3305  172.0299 v input772/Y (BUFx2_ASAP7_75t_R)
        1    0.4551    4.9707   18.7018  190.7317 v hold14046/Y (BUFx2_ASAP7_75t_R)
        1    0.6195    6.5557   16.1073  206.8390 v hold25060/Y (BUFx4_ASAP7_75t_R)
                       6.5558    0.0419  206.8809 v u_front.in_plane$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                         206.8809   data arrival time
                                          18.7388   slack (MET)

Decision ports, setup SS (sign-off's report, ns)::

   Startpoint: rst_n
   Endpoint: dec_valid
                                 0.0000    0.2717 v input external delay
        1    6.1576    0.0298    0.0141    0.2858 v rst_n (in)
        1    9.9068    0.0215    0.0250    0.3108 v input813/Y (BUFx6f_ASAP7_75t_SL)
        4   11.4229    0.0288    0.0213    0.3321 ^ rebuffer8123/Y (INVx6_ASAP7_75t_SL)
        1    5.5187    0.0384    0.0276    0.3598 v _118963_/Y (NOR2x2_ASAP7_75t_SL)
        1   14.5610    0.0397    0.0206    0.3804 ^ rebuffer10919/Y (INVx6_ASAP7_75t_SL)
        1   11.1427    0.0316    0.0258    0.4062 v rebuffer8583/Y (INVx6_ASAP7_75t_SL)
                       0.0342    0.0051    0.4113 v dec_valid (out)
                                           0.4113   data arrival time
                                           0.0387   slack (MET)

Decision ports, hold FF (this run, ps)::

   Startpoint: dec_ready
   Endpoint: u_compare.skid_valid$_DFFE_PP_
                                 0.0000  150.6109 ^ input external delay
        1   14.7570   30.7811   17.0085  167.6194 ^ dec_ready (in)
        1    1.3511    8.6275   25.4796  193.0989 ^ input706/Y (BUFx4_ASAP7_75t_R)
        4    2.4183   15.1282    9.0999  202.1988 v _134790_/Y (NOR2x1_ASAP7_75t_SL)
        1    0.6153    8.3312   24.7612  226.9600 v _158457_/Y (OA211x2_ASAP7_75t_R)
                       8.3314    0.0448  227.0048 v u_compare.skid_valid$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)
                                         227.0048   data arrival time
                                          39.3145   slack (MET)

Level ports, setup SS (sign-off's report, ns)::

   Startpoint: rst_n
   Endpoint: lvl_valid
                                 0.0000    0.2717 v input external delay
        1    6.1576    0.0298    0.0141    0.2858 v rst_n (in)
        1    9.9068    0.0215    0.0250    0.3108 v input813/Y (BUFx6f_ASAP7_75t_SL)
        4   11.4229    0.0288    0.0213    0.3321 ^ rebuffer8123/Y (INVx6_ASAP7_75t_SL)
        2    9.1778    0.0384    0.0334    0.3655 ^ rebuffer10858/Y (BUFx3_ASAP7_75t_SL)
        1    1.7947    0.0500    0.0239    0.3894 v _118962_/Y (NOR2x1_ASAP7_75t_SL)
        1   10.8993    0.0536    0.0285    0.4179 ^ rebuffer8679/Y (INVx3_ASAP7_75t_SL)
        1   14.6399    0.0478    0.0301    0.4479 v rebuffer8680/Y (INVx4_ASAP7_75t_SL)
                       0.0534    0.0090    0.4569 v lvl_valid (out)
                                           0.4569   data arrival time
                                           0.0431   slack (MET)

Level ports, hold FF (this run, ps)::

   Startpoint: lvl_ready
   Endpoint: u_output.lvl_skid_valid$_DFFE_PP_
                                 0.0000  150.6109 ^ input external delay
        1    8.3962   19.6352    9.4410  160.0519 ^ lvl_ready (in)
        2   11.1847   33.2293   17.1924  177.2443 ^ rebuffer1031/Y (BUFx2_ASAP7_75t_SL)
        3    1.4283   17.2434   23.9116  201.1559 v _134789_/Y (NOR2x1_ASAP7_75t_R)
        1    0.8601    8.6821   25.6726  226.8285 v _158422_/Y (OA211x2_ASAP7_75t_R)
                       8.6883    0.1037  226.9322 v u_output.lvl_skid_valid$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)
                                         226.9322   data arrival time
                                          31.3673   slack (MET)

Coefficient ports, setup SS (sign-off's report, ns)::

   Startpoint: rst_n
   Endpoint: coef_valid
                                 0.0000    0.2717 ^ input external delay
        1    6.1564    0.0332    0.0149    0.2866 ^ rst_n (in)
        1    9.9145    0.0246    0.0236    0.3102 ^ input813/Y (BUFx6f_ASAP7_75t_SL)
        4   11.4175    0.0246    0.0182    0.3284 v rebuffer8123/Y (INVx6_ASAP7_75t_SL)
        2    9.1755    0.0311    0.0332    0.3616 v rebuffer10858/Y (BUFx3_ASAP7_75t_SL)
        2    2.9307    0.0177    0.0336    0.3951 v rebuffer10859/Y (BUFx2_ASAP7_75t_SL)
        1    6.2303    0.0795    0.0406    0.4358 ^ _118960_/Y (INVx1_ASAP7_75t_L)
        1    0.6032    0.0127    0.0321    0.4679 ^ _118961_/Y (AND2x2_ASAP7_75t_L)
        1   11.1487    0.0729    0.0478    0.5157 ^ output897/Y (BUFx2_ASAP7_75t_L)
                       0.0733    0.0032    0.5188 ^ coef_valid (out)
                                           0.5188   data arrival time
                                           0.1312   slack (MET)

Coefficient ports, hold FF (this run, ps)::

   Startpoint: coef_ready
   Endpoint: u_output.coef_valid$_DFFE_PP_
                                 0.0000  150.6109 ^ input external delay
        1    1.4932    7.6913    1.4616  152.0724 ^ coef_ready (in)
        2    0.9756    6.1661   12.2693  164.3418 ^ input705/Y (BUFx2_ASAP7_75t_R)
        2    1.0209    7.0036    5.4411  169.7829 v _119514_/Y (INVx1_ASAP7_75t_R)
        1    0.4870    5.8882   16.7277  186.5106 v _158481_/Y (AO32x1_ASAP7_75t_R)
        1    0.5083    6.4229   16.2725  202.7831 v hold13595/Y (BUFx4_ASAP7_75t_R)
        1    0.6821    6.6294   16.5758  219.3589 v hold13596/Y (BUFx4_ASAP7_75t_R)
                       6.6296    0.0489  219.4079 v u_output.coef_valid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                         219.4079   data arrival time
                                          21.4185   slack (MET)

Ring ports, setup SS (sign-off's report, ns)::

   Startpoint: ring_in_valid
   Endpoint: u_ring.ring_out_data[14]$_DFF_P_
                                 4.0000    4.1405 v input external delay
        1    0.7943    0.0154    0.0017    4.1422 v ring_in_valid (in)
        6   10.7682    0.0496    0.0433    4.1855 v input811/Y (BUFx3_ASAP7_75t_R)
        1    1.6501    0.0175    0.0581    4.2436 v _138688_/Y (AND2x2_ASAP7_75t_R)
       21   16.8216    0.0897    0.0450    4.2886 ^ _138689_/Y (INVx3_ASAP7_75t_R)
       16   11.3878    0.0967    0.0990    4.3876 ^ _149081_/Y (OA211x2_ASAP7_75t_R)
        4    3.2370    0.0556    0.0528    4.4404 v _149082_/Y (INVx1_ASAP7_75t_R)
       16   13.1023    0.0816    0.0819    4.5222 v _149083_/Y (OR2x2_ASAP7_75t_R)
       13    9.4932    0.1166    0.1266    4.6488 v _149084_/Y (OR4x1_ASAP7_75t_R)
        1    0.8001    0.0255    0.0703    4.7192 v _163082_/Y (OA332x1_ASAP7_75t_R)
        1    1.9865    0.0274    0.0678    4.7870 v _174909_/Y (OA211x2_ASAP7_75t_R)
        1    2.7874    0.0470    0.0332    4.8202 ^ _174910_/Y (INVx1_ASAP7_75t_R)
                       0.0471    0.0010    4.8213 ^ u_ring.ring_out_data[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           4.8213   data arrival time
                                           5.2283   slack (MET)

Ring ports, hold FF (this run, ps)::

   Startpoint: ring_in_valid
   Endpoint: u_ring.prev_position[1]$_DFFE_PP_
                                 0.0000   70.4211 v input external delay
        1    0.7371    6.6931    0.6895   71.1105 v ring_in_valid (in)
        6   10.1259   23.6455   15.8831   86.9937 v input811/Y (BUFx3_ASAP7_75t_R)
        1    0.5614    6.2466   27.2563  114.2500 v _149223_/Y (AO32x1_ASAP7_75t_R)
                       6.2472    0.0307  114.2806 v u_ring.prev_position[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                         114.2806   data arrival time
                                          18.7807   slack (MET)

Flop to macro, setup SS (this run, ps)::

   Startpoint: gen_lane[0].u_lane.u_scan.u_macro
   Endpoint: gen_lane[0].u_lane.u_coefbuf.u_macro
                      25.4801    2.4108  269.0322 ^ gen_lane[0].u_lane.u_scan.u_macro/clk (fakeram7_64x28)
        2   12.8594   12.4613  239.8000  508.8322 v gen_lane[0].u_lane.u_scan.u_macro/rd_out[3] (fakeram7_64x28)
        1    0.5190   14.3896   30.8185  539.6507 v remap9118/Y (AO22x1_ASAP7_75t_SL)
        2    0.8956   16.7353   29.6222  569.2729 v _146375_/Y (AO221x1_ASAP7_75t_SL)
        5    3.3621   35.7511   37.7749  607.0479 v _146376_/Y (AO22x1_ASAP7_75t_SL)
        4    2.7649   29.1756   39.5305  646.5784 v _146377_/Y (AO32x1_ASAP7_75t_SL)
       ...
        6    3.4725   25.2291   39.1713  812.5712 v _158187_/Y (OR3x2_ASAP7_75t_SL)
        1    0.6171   16.5894   29.4432  842.0145 v _170702_/Y (OA222x2_ASAP7_75t_SL)
        2    0.9787   14.1887   21.8344  863.8488 v _171041_/Y (AO21x1_ASAP7_75t_SL)
        1    0.5616   14.4075   28.0589  891.9078 v _171042_/Y (AO32x1_ASAP7_75t_SL)
        1    1.0519   13.0244   23.0148  914.9225 v _182634_/Y (OA21x2_ASAP7_75t_SL)
        2    1.2115   36.0605   13.4304  928.3529 ^ _182635_/Y (OAI21x1_ASAP7_75t_SL)
        6    4.5126   32.4320   37.3483  965.7012 ^ _190317_/Y (AND3x2_ASAP7_75t_SL)
        2    3.1980   32.1394   20.6575  986.3586 v _190318_/Y (INVx1_ASAP7_75t_SL)
        1    0.6235   15.1066   48.5881 1034.9468 v hold12336/Y (BUFx4_ASAP7_75t_R)
        1    2.1806   26.7057   16.1610 1051.1078 ^ rebuffer4779/Y (INVx1_ASAP7_75t_SL)
        1    0.5430   10.8154   31.2848 1082.3925 ^ hold24969/Y (BUFx2_ASAP7_75t_R)
        1    5.1483   43.5782   41.2097 1123.6022 ^ hold25948/Y (BUFx2_ASAP7_75t_R)
                      32.6945    0.4895 1124.0917 ^ gen_lane[0].u_lane.u_coefbuf.u_macro/ren_in (fakeregfile_64x64)
                                        1124.0917   data arrival time
                                          56.0426   slack (MET)

Flop to macro, hold FF (this run, ps)::

   Startpoint: gen_lane[2].u_lane.u_context.walk_index[5]$_DFFE_PP_
   Endpoint: gen_lane[2].u_lane.u_scan.u_macro
                      14.6636    0.4912  157.0217 ^ gen_lane[2].u_lane.u_context.walk_index[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        3    1.6192   18.4971   39.3433  196.3650 ^ gen_lane[2].u_lane.u_context.walk_index[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        7    3.5788   21.8117   14.7427  211.1077 v _118740_/Y (INVx1_ASAP7_75t_R)
        1   14.6476   45.7191   30.7457  241.8534 v _134026_/Y (AO21x2_ASAP7_75t_R)
                      44.2985   12.3855  254.2389 v gen_lane[2].u_lane.u_scan.u_macro/addr_in[5] (fakeram7_64x28)
                                         254.2389   data arrival time
                                          13.6877   slack (MET)

Macro to flop or macro, setup SS (sign-off's report, ns)::

   Startpoint: u_xbar_a.u_bank2.u_macro
   Endpoint: gen_lane[0].u_lane.u_trellis.rate_m[17]$_DFF_P_
                       0.0255    0.0032    0.2817 ^ u_xbar_a.u_bank2.u_macro/clk (fakeram_256x64)
        4   11.4170    0.0118    0.2398    0.5215 v u_xbar_a.u_bank2.u_macro/rd_out[0] (fakeram_256x64)
        1    0.5013    0.0160    0.0422    0.5637 v _139268_/Y (AO32x1_ASAP7_75t_L)
        1    0.7732    0.0182    0.0368    0.6005 v _150345_/Y (AO221x1_ASAP7_75t_L)
        3    1.7643    0.0257    0.0184    0.6188 ^ _150346_/Y (INVx1_ASAP7_75t_L)
        1    0.8459    0.0176    0.0380    0.6568 ^ _163457_/Y (OA22x2_ASAP7_75t_R)
       ...
        1    1.9179    0.0768    0.0472    0.8301 ^ _175608_/CON (FAx1_ASAP7_75t_L)
        2    1.9355    0.0729    0.0284    0.8585 v _184699_/CON (FAx1_ASAP7_75t_SL)
        1    1.7964    0.0187    0.0374    0.8959 v _184705_/Y (MAJx2_ASAP7_75t_SL)
        1    1.8460    0.0713    0.0388    0.9347 ^ _184706_/CON (FAx1_ASAP7_75t_L)
        2    1.0894    0.0475    0.0299    0.9645 v _184708_/CON (FAx1_ASAP7_75t_L)
        2    1.6803    0.0220    0.0384    1.0029 v _184710_/Y (AO32x1_ASAP7_75t_SL)
        2    1.9903    0.0181    0.0300    1.0329 v _184713_/Y (MAJx2_ASAP7_75t_SL)
        3    1.9230    0.0416    0.0193    1.0522 ^ _190732_/Y (OAI22x1_ASAP7_75t_SL)
        2    1.1341    0.0241    0.0382    1.0903 ^ _190739_/Y (AO331x1_ASAP7_75t_L)
        4    2.9451    0.0366    0.0351    1.1254 ^ _198961_/Y (AO32x1_ASAP7_75t_SL)
        2    2.0686    0.0169    0.0273    1.1527 ^ _201062_/Y (OR2x2_ASAP7_75t_SL)
        1    0.5469    0.0136    0.0223    1.1750 ^ _201063_/Y (AO32x1_ASAP7_75t_SL)
                       0.0137    0.0001    1.1750 ^ gen_lane[0].u_lane.u_trellis.rate_m[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.1750   data arrival time
                                           0.0213   slack (MET)

Macro to flop or macro, hold FF (this run, ps)::

   Startpoint: u_xbar_a.u_bank0.u_macro
   Endpoint: gen_lane[1].u_lane.u_trellis.rate_0[1]$_DFF_P_
                      15.4644    2.7127  159.6944 ^ u_xbar_a.u_bank0.u_macro/clk (fakeram_256x64)
        5    7.5236   10.1114  196.2000  355.8944 v u_xbar_a.u_bank0.u_macro/rd_out[1] (fakeram_256x64)
        3    1.6630   10.3391   16.6181  372.5125 v _154020_/Y (AO221x1_ASAP7_75t_SL)
                      10.3391    0.0814  372.5939 v gen_lane[1].u_lane.u_trellis.rate_0[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                         372.5939   data arrival time
                                         183.0527   slack (MET)

Scan chain links (SI pins), setup SS (this run, ps)::

   Startpoint: scan_in[24]
   Endpoint: gen_lane[2].u_lane.u_transform.u_kernel.r1_x[0][12]$_DFF_P_
                               300.0000  571.6862 ^ input external delay
        1   20.2477   92.3664   49.2261  620.9123 ^ scan_in[24] (in)
        1   11.1167   86.1444   68.1364  689.0487 v rebuffer8114/Y (INVx2_ASAP7_75t_R)
        1   11.4799  103.2698   79.1395  768.1882 ^ rebuffer8115/Y (INVx2_ASAP7_75t_R)
        1   14.3910   83.0657   85.4379  853.6261 ^ load_slew8006/Y (BUFx3_ASAP7_75t_R)
                      89.0020   12.4251  866.0512 ^ gen_lane[2].u_lane.u_transform.u_kernel.r1_x[0][12]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                         866.0512   data arrival time
                                         295.1485   slack (MET)

Scan chain links (SI pins), hold FF (sign-off's report, ns)::

   Startpoint: gen_lane[2].u_lane.u_transform.u_row_pass.skid[1][104]$_DFFE_PP_
   Endpoint: gen_lane[2].u_lane.u_transform.u_row_pass.skid[0][104]$_DFFE_PP_
                       0.0170    0.0022    0.1598 ^ gen_lane[2].u_lane.u_transform.u_row_pass.skid[1][104]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.1025    0.0152    0.0367    0.1965 v gen_lane[2].u_lane.u_transform.u_row_pass.skid[1][104]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        1    0.5902    0.0051    0.0147    0.2112 v hold13938/Y (BUFx2_ASAP7_75t_R)
                       0.0051    0.0000    0.2112 v gen_lane[2].u_lane.u_transform.u_row_pass.skid[0][104]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                           0.2112   data arrival time
                                           0.0102   slack (MET)

