Corner stage registers
======================

Up to release 1.0 a ``[[retimed]]`` entry in the sign-off configuration
said that synthesis joins the corner stage's registers of the two far lanes.
Release 1.1 removes it (below). We read the layout
of record (the clean build of the frozen RTL, signed off at +11.8 ps setup
and +5.5 ps hold) to see whether it does, and what the stage buys.

The registers are not joined
----------------------------

The routed netlist holds both copies. Each far lane has 137 corner registers
(``lane_beat_*``, ``lane_blk_*``, ``lane_step_*``, 48 + 1 + 1 + 16 + 1 + 1 + 4
+ 1 + 64 bits) plus its ``credit_return`` flop, and both copies of a bit load
from the same front-end net. We traced every path out of the 276 registers at
SS. Every data, enable and macro pin they reach lies in their own lane. The
only pins in another lane, or in the compare and output stages, are scan
inputs, which the stitch by location adds. The older netlist in the main
build folder (``build/rdoq/synth``) holds both copies too.

Synthesis without ``set_keep_registers`` (scratch copy of the synthesis
script on the committed RTL and constraints, ``build/synth_nokeep``, 2
threads) does join them. It keeps lane
0's copy and drops 133 of lane 2's registers. The four ``lane_blk_type``
bits per lane stay apart, because each lane takes its own slice of
``blk_type``.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Area (um2)
     - Corner registers, lane 0 / lane 2
   * - ``set_keep_registers`` (layout of record)
     - 103,848
     - 15,347
     - 21,262.2
     - 137 / 137
   * - without it (``build/synth_nokeep``)
     - 102,964
     - 15,046
     - 21,116.2
     - 137 / 4

The present synthesis script therefore already keeps the stage apart, and
needs no change.

Placement and timing
--------------------

Places are centroids from the sign-off DEF, in um. The first flops are the
lane registers that a path from the stage (or, for lane 1, from the
front-end registers) reaches.

.. list-table::
   :header-rows: 1

   * - Group
     - Centroid
     - Spread
   * - front-end broadcast registers (145)
     - (45.7, 83.0)
     - x 19.5 to 89.8, y 24.4 to 135.7
   * - corner registers, lane 0
     - (100.5, 130.3)
     - x 29.8 to 120.9, y 62.8 to 202.4
   * - corner registers, lane 2
     - (126.9, 97.5)
     - x 88.4 to 172.9, y 43.6 to 154.3
   * - first flops, lane 0 (570)
     - (98.8, 167.4)
     - x 80.6 to 119.9, y 104.9 to 215.6
   * - first flops, lane 1 (570)
     - (79.4, 59.0)
     - x 18.9 to 113.4, y 18.5 to 119.5
   * - first flops, lane 2 (570)
     - (166.3, 83.6)
     - x 105.8 to 226.9, y 52.5 to 114.1

The placer puts each lane's copy between the front end and that lane, with
about 100 um of Manhattan distance before the register and 39 um (lane 0) or
53 um (lane 2) after it. Without the stage the broadcast would run 138 um to
lane 0 and 121 um to lane 2. A register placed at the inner corner (115.6,
115.6) would leave 69 um and 83 um to the lanes, so the placed copies cut the
wire better than the planned corner.

Slacks are from OpenSTA on the sign-off database, with sign-off's SPEF, the
functional constraints read with ``SIGNOFF_MODE`` set, propagated clocks and
OCV, one corner a session (a scratch script). The same sessions give
the sign-off's worst figures, +11.82 ps at SS and +5.49 ps at FF. The wire
column is the sum of the wire delays along the worst setup path, and the
routed length is that of the register's output net alone, from the DEF.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS (ps)
     - Hold FF (ps)
     - Wire delay, worst SS path (ps)
     - Output net, mean / max (um)
   * - front end to lane 1
     - +123.7
     - +26.4
     - 22.1
     - 11.5 / 51.7
   * - front end to lane 0 corner registers
     - +467.2
     - +25.8
     - 14.5
     - as above
   * - front end to lane 2 corner registers
     - +476.8
     - +34.8
     - 21.8
     - as above
   * - lane 0 corner registers to lane 0
     - +133.6
     - +25.2
     - 32.7
     - 6.8 / 49.3
   * - lane 2 corner registers to lane 2
     - +159.6
     - +25.8
     - 34.2
     - 13.2 / 53.3

The worst paths into every lane end in the transform kernel
(``u_kernel.u[3][*]``) and are set by its logic, not by the broadcast wire.
The leg into the corner registers has more than 460 ps in hand, so the stage
does what the specification asks of it.

The rtl check without the entry
------------------------------

The rtl check was run on the layout of record with the entry taken out of a
copy of the configuration (``--only rtl``, ``build/signoff/noret``, 384 s). It
fails:

::

    FAIL  rtl          4 of 6 items passed, 384 s
        fail registers: 2108 of 14558 registers' next states differ from the RTL: gen_lane[0].u_lane.out_served, ...
        fail macros: 14 of 1575 macro inputs differ from the RTL: gen_lane[2].u_lane.u_transpose.u_macro/raddr_in[0], ...
        note: 1190 registers of the RTL have no partner: gen_lane[2].u_lane.u_transform.u_kernel.b_rows[849], ...
        note: 1190 registers of the final netlist have no partner: gen_lane[0].u_lane.u_transform.u_kernel.r1_v[0][0], ...

Every differing register lies in lane 0 or lane 2, behind the corner stage.

Why the pairing failed
----------------------

The release 1.1 runs below are ``--only rtl`` on the release 1.0 layout
(final DEF unchanged), each with its own ``--out`` folder under
``build/signoff/``. The check's own list (``points.txt``) and its RTL reader
(``read_slang``, ``flatten``, ``rename -enumerate``, rerun into a scratch
folder to read the names) show the cause.

The pairing fails at the corner stage itself. Five of its arrays held one bit
a lane (``lane_beat_valid``, ``lane_beat_first``, ``lane_blk_size``,
``lane_blk_plane`` and ``lane_step_valid``, declared ``logic x [LANES]``). The
check's RTL reader flattens such an array with element 0 at the top, so lane
0's register is ``lane_beat_first[2]`` there, while synthesis names it
``lane_beat_first[0]``:

::

    RTL reader:  gen_lane[0].u_lane.beat_first ... lane_beat_first[2]
    final DEF:   - lane_beat_first\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 90990 157410 ) S ;

The check therefore paired lane 0 of the RTL with lane 2 of the netlist. Both
copies load the same broadcast bit, so their own next states were proved and
none of them appears in ``points.txt``. The swap shows only in what they
feed, such as ``differs registers
gen_lane[0].u_lane.u_transform.u_row_pass.beat_count``, which reads only the
reset, ``beat_valid``, ``beat_first`` and itself. The kernel's stage
registers carry other names on the two sides in every lane (``b_rows``,
counted over the whole array, against ``r1_v[0][0]``) and are paired by next
state, which fails once their inputs differ. That gives the 1,190 registers
without a partner on each side. Lane 1 reads the front end directly and
pairs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change (no entry unless noted)
     - rtl
   * - ``rtl_noret``
     - none
     - fail, 2,108 of 14,558 registers differ
   * - ``rtl_part_beat``, ``_blk``, ``_step``
     - entry with one group of the stage only
     - fail, 1,876, 2,108 and 1,584 differ
   * - ``rtl_swap1``
     - DEF copy with the five arrays' names swapped between lanes 0 and 2
     - pass
   * - ``rtl_fix_record``
     - the five arrays and ``lane_beat_last`` declared ``logic [LANES-1:0]``
     - pass, 733 s
   * - ``rtl_narrow``
     - entry with the five arrays only
     - pass

With the arrays packed, a packed bit ``i`` is lane ``i`` on both sides.
Synthesis gives the same netlist byte for byte, so the layout of record
stands. The RTL change is in ``rtl/rdoq.sv``, with this record as its
reason, and the ``[[retimed]]`` entry is removed: nothing is retimed, and its
names also matched the front end's 137 broadcast registers, which the RTL
names ``lane_*[1]``. A run of the function checks, the equivalence check and
the rtl check without the entry follows in the release 1.1 record.

Open points
-----------

- Why the check pairs the same unpacked names correctly in a small scratch
  design with the same corner structure (about 400 registers) was not found.
- Only the worst path of each group was read for wire delay. The output net
  lengths leave out the repair buffers further along the broadcast.
- The scratch synthesis was not placed, and its join was not checked for
  equivalence.
