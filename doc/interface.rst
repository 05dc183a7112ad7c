Darjeeling-RDOQ interface
=========================

The engine takes residual blocks of 4x4 or 8x8 samples, transforms each block
with ``LANES`` candidate transform types side by side, quantizes every
candidate with a two-state trellis, and sends the cheapest candidate's levels
and dequantized coefficients downstream together with a 48-bit decision
record. This note gives all that is seen at the ports and at the
configuration registers, and the arithmetic that fixes every output bit.
``LANES`` is 3 and ``SCAN_CHAINS`` is 64 (``rdoq_pkg``).

Ports
-----

All data ports are synchronous to the rising edge of ``clk`` except the ring,
which is synchronous to ``ring_clk``. A transfer takes place at each rising
edge where ``valid`` and ``ready`` are both high. Once an output's ``valid`` is
high, it stays high with its data unchanged until the transfer, except that
``rst_n`` forces it low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``res_valid`` / ``res_ready``
     - in / out
     - 1
     - residual beat handshake
   * - ``res_data``
     - in
     - 48
     - four 12-bit two's complement samples, sample ``k`` in bits
       ``[12k+11:12k]``
   * - ``res_tx_size``
     - in
     - 1
     - 0 for 4x4, 1 for 8x8; sampled with a block's first beat
   * - ``res_plane``
     - in
     - 1
     - 0 luma, 1 chroma; sampled with the first beat
   * - ``res_qidx``
     - in
     - 8
     - quantizer index; sampled with the first beat
   * - ``res_lambda``
     - in
     - 16
     - Lagrange multiplier, unsigned; sampled with the first beat
   * - ``res_tx_type``
     - in
     - 4*LANES
     - candidate type of lane ``i`` in bits ``[4i+3:4i]``; sampled with the
       first beat
   * - ``dec_valid`` / ``dec_ready``
     - out / in
     - 1
     - decision record handshake
   * - ``dec_record``
     - out
     - 48
     - decision record
   * - ``lvl_valid`` / ``lvl_ready``
     - out / in
     - 1
     - level beat handshake
   * - ``lvl_last``
     - out
     - 1
     - high on the last beat of a block
   * - ``lvl_data``
     - out
     - 64
     - four 16-bit signed levels, position ``m`` of the beat in bits
       ``[16m+15:16m]``
   * - ``coef_valid`` / ``coef_ready``
     - out / in
     - 1
     - coefficient beat handshake
   * - ``coef_last``
     - out
     - 1
     - high on the last beat of a block
   * - ``coef_data``
     - out
     - 80
     - four 20-bit signed dequantized coefficients, position ``m`` in bits
       ``[20m+19:20m]``
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous assertion
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring beats from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring beats to the next node
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and test mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in / out
     - SCAN_CHAINS
     - scan chains; chain 0 is clocked by ``ring_clk``, the rest by ``clk``

``res_ready``, ``dec_valid``, ``lvl_valid`` and ``coef_valid`` are forced low
by ``rst_n`` without waiting for a clock edge. A fall of ``rst_n`` at least
one ``clk`` period (1000 ps) before an edge stops transfers from that edge
on; at an edge less than a period after the fall a transfer may still take
place, since the pin has no timing relation to the clock. The block meets
this as a bound from the pin to each of these ports of the period less the
port's output budget (the specification's Timing section, Reset bound).

Pin placement
~~~~~~~~~~~~~

The outline is the 231.12 um bounding square less its north-east quarter
(115.56 um x 115.56 um), the notch, where the pipe places reconstruction. The
LEF abstract has the size of the bounding square and obstructs M1 to M8
over the L only, so the notch is open on every layer. Each interface has its own stretch of the L's
edge, with the bits of a bus in ascending order. Pins on edges facing west or
east are on M4 and M6, pins on edges facing north or south on M5 and M7, and
neighbouring pins on an edge alternate between its two layers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``res_*``
     - west edge
     - M4, M6
   * - ``dec_*``
     - west edge
     - M4, M6
   * - ``lvl_*``
     - south edge under the corner square
     - M5, M7
   * - ``coef_*``
     - notch's west edge
     - M4, M6
   * - ``coef_*``
     - notch's south edge
     - M5, M7
   * - ``ring_in_*``, ``ring_out_*``
     - north edge of the west leg
     - M5, M7
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - north edge of the west leg
     - M5, M7
   * - ``scan_*``
     - north edge of the west leg
     - M5, M7
   * - ``VDD``, ``VSS``
     - straps over the L
     - M9

- Residual and decision pins take the corner square's part of the west edge,
  residual pins to the south.
- Level pins take the east half of the south edge under the corner square,
  next to the output stage.
- Coefficient pins start at the inner corner. ``coef_valid``, ``coef_ready``,
  ``coef_last`` and ``coef_data[38:0]`` run north along the notch's west edge,
  and ``coef_data[79:39]`` run east along its south edge. Every coefficient
  pin reaches the notch edge that it faces on its own layer and track, and
  every other signal pin reaches the die edge.
- On the north edge of the west leg ``ring_clk`` is the westmost pin and
  ``clk`` the eastmost, nearest the middle of the L.
- The supply pins are the block's north-south M9 straps, 0.56 um wide. They
  run the full height of the west leg and end 0.5 um short of the notch in
  the south leg.

Residual blocks
---------------

A block is 16 beats (8x8) or 4 beats (4x4). Beats are counted from reset: the
first beat accepted after reset starts a block, and so does the first beat
after a block's last. Samples arrive in raster order. For 8x8, beat ``b``
carries row ``b/2``, columns ``4(b%2)`` to ``4(b%2)+3``. For 4x4, beat ``b``
carries row ``b``. The sideband is read only on the first beat.

The engine may hold ``res_ready`` low before a block's first beat (admission
control) and, for one cycle at most, before its last beat. It never holds it
low for other beats of a block once the first beat was accepted. These rules
count the cycles in which the beat is offered. After reset, with no block in
the engine, ``res_ready`` is high within 4 cycles.

Outputs
-------

Each accepted block produces, in block order, exactly one decision record on
the decision port and exactly ``N*N/4`` beats on each of the level and
coefficient ports (``N`` is 4 or 8). The two output ports and the decision
port are independent streams. Level and coefficient beat ``k`` carry scan
indices ``4k`` to ``4k+3`` of the winner's scan order. The last beat of a
block has ``lvl_last`` (``coef_last``) high.

Both ports are fed together from one output stage through a two-entry buffer
each. When only one of ``lvl_ready`` and ``coef_ready`` is high the ready port
goes on until its buffer is empty, and the stage then waits for the other.
The order between the decision record and the level beats of a block is free.

Decision record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[47:44]``
     - transform type of the winner (0 to 15)
   * - ``[43:41]``
     - winning lane
   * - ``[40]``
     - transform size (0 4x4, 1 8x8)
   * - ``[39:33]``
     - EOB of the winner, 0 to ``N*N``
   * - ``[32:0]``
     - winner's cost as ``{exponent[5:0], mantissa[26:0]}``

The cost ``v`` (unsigned, below 2^48) is written as ``e = max(bitlen(v) - 27,
0)`` and ``m = v[26:0]`` when ``e = 0``, else ``m = (v >> (e-1)) mod 2^27``,
which drops the leading one. The field is monotonic in ``v``.

Transform
---------

Type ``t`` selects a vertical (column) and horizontal (row) one-dimensional
kernel:

.. list-table::
   :header-rows: 1

   * - ``t``
     - Name
     - Vertical
     - Horizontal
     - Class
   * - 0
     - DCT_DCT
     - DCT
     - DCT
     - 2D
   * - 1
     - ADST_DCT
     - ADST
     - DCT
     - 2D
   * - 2
     - DCT_ADST
     - DCT
     - ADST
     - 2D
   * - 3
     - ADST_ADST
     - ADST
     - ADST
     - 2D
   * - 4
     - FLIPADST_DCT
     - FLIPADST
     - DCT
     - 2D
   * - 5
     - DCT_FLIPADST
     - DCT
     - FLIPADST
     - 2D
   * - 6
     - FLIPADST_FLIPADST
     - FLIPADST
     - FLIPADST
     - 2D
   * - 7
     - ADST_FLIPADST
     - ADST
     - FLIPADST
     - 2D
   * - 8
     - FLIPADST_ADST
     - FLIPADST
     - ADST
     - 2D
   * - 9
     - IDTX
     - IDENTITY
     - IDENTITY
     - 2D
   * - 10
     - V_DCT
     - DCT
     - IDENTITY
     - vertical
   * - 11
     - H_DCT
     - IDENTITY
     - DCT
     - horizontal
   * - 12
     - V_ADST
     - ADST
     - IDENTITY
     - vertical
   * - 13
     - H_ADST
     - IDENTITY
     - ADST
     - horizontal
   * - 14
     - V_FLIPADST
     - FLIPADST
     - IDENTITY
     - vertical
   * - 15
     - H_FLIPADST
     - IDENTITY
     - FLIPADST
     - horizontal

Rows go first. With ``x[r][c]`` the residual and ``K`` a kernel of ``N``
points:

- row pass: ``R[r][.] = sat16(K_h(4 * x[r][.]))`` for 4x4 and
  ``R[r][.] = sat16(rs(K_h(4 * x[r][.]), 1))`` for 8x8;
- column pass: ``C[.][c] = K_v(R[.][c])``;
- coefficient record: magnitude ``a = min(|C[r][c]|, 2^18 - 1)`` and the sign
  of ``C[r][c]``.

``rs(v, s) = floor((v + 2^(s-1)) / 2^s)`` on exact integers, and ``sat16``
clamps to -32768..32767. All other arithmetic is exact. FLIPADST is ADST of the
reversed input (``K(u)[k] = ADST(u[N-1-n])[k]``), for rows and columns alike.
IDENTITY is ``y = 2u`` at 8 points and ``y = rs(5793 u, 12)`` at 4 points.

The kernels round after each product pair, ``btf(w0, u0, w1, u1) =
rs(w0 u0 + w1 u1, 13)``. The constants are ``cK = round(8192 cos(K pi /
128))`` and, for ADST4, ``sK = round(8192 (2 sqrt(2) / 3) sin(K pi / 9))``,
with ``s2`` taken so that ``s1 + s2 = s4``:

.. list-table::
   :header-rows: 1

   * - name
     - value
   * - c4, c8, c12, c16, c20, c24, c28, c32
     - 8153, 8035, 7839, 7568, 7225, 6811, 6333, 5793
   * - c36, c40, c44, c48, c52, c56, c60
     - 5197, 4551, 3862, 3135, 2378, 1598, 803
   * - s1, s2, s3, s4 (ADST4)
     - 2642, 4964, 6689, 7606

DCT4 (input ``u``, output ``y``)::

    a0 = u0 + u3;  a1 = u1 + u2;  a2 = u1 - u2;  a3 = u0 - u3
    y0 = btf(c32, a0, c32, a1)
    y2 = btf(-c32, a1, c32, a0)
    y1 = btf(c48, a2, c16, a3)
    y3 = btf(c48, a3, -c16, a2)

DCT8::

    a0 = u0 + u7;  a1 = u1 + u6;  a2 = u2 + u5;  a3 = u3 + u4
    a4 = u3 - u4;  a5 = u2 - u5;  a6 = u1 - u6;  a7 = u0 - u7
    b0 = a0 + a3;  b1 = a1 + a2;  b2 = a1 - a2;  b3 = a0 - a3
    b5 = btf(-c32, a5, c32, a6);  b6 = btf(c32, a6, c32, a5)
    y0 = btf(c32, b0, c32, b1);   y4 = btf(-c32, b1, c32, b0)
    y2 = btf(c48, b2, c16, b3);   y6 = btf(c48, b3, -c16, b2)
    d4 = a4 + b5;  d5 = a4 - b5;  d6 = a7 - b6;  d7 = a7 + b6
    y1 = btf(c56, d4, c8, d7);    y7 = btf(c56, d7, -c8, d4)
    y5 = btf(c24, d5, c40, d6);   y3 = btf(c24, d6, -c40, d5)

ADST4::

    p0 = s1 u0 + s2 u1 + s4 u3
    p1 = s3 (u0 + u1 - u3)
    p2 = s4 u0 - s1 u1 + s2 u3
    p3 = s3 u2
    y0 = rs(p0 + p3, 13)
    y1 = rs(p1, 13)
    y2 = rs(p2 - p3, 13)
    y3 = rs(p2 - p0 + p3, 13)

ADST8::

    e0 = u0;  e1 = -u7;  e2 = -u3;  e3 = u4
    e4 = -u1; e5 = u6;   e6 = u2;   e7 = -u5
    f2 = btf(c32, e2, c32, e3);  f3 = btf(c32, e2, -c32, e3)
    f6 = btf(c32, e6, c32, e7);  f7 = btf(c32, e6, -c32, e7)
    g0 = e0 + f2;  g1 = e1 + f3;  g2 = e0 - f2;  g3 = e1 - f3
    g4 = e4 + f6;  g5 = e5 + f7;  g6 = e4 - f6;  g7 = e5 - f7
    h4 = btf(c16, g4, c48, g5);   h5 = btf(c48, g4, -c16, g5)
    h6 = btf(-c48, g6, c16, g7);  h7 = btf(c16, g6, c48, g7)
    k0 = g0 + h4;  k1 = g1 + h5;  k2 = g2 + h6;  k3 = g3 + h7
    k4 = g0 - h4;  k5 = g1 - h5;  k6 = g2 - h6;  k7 = g3 - h7
    m0 = btf(c4, k0, c60, k1);    m1 = btf(c60, k0, -c4, k1)
    m2 = btf(c20, k2, c44, k3);   m3 = btf(c44, k2, -c20, k3)
    m4 = btf(c36, k4, c28, k5);   m5 = btf(c28, k4, -c36, k5)
    m6 = btf(c52, k6, c12, k7);   m7 = btf(c12, k6, -c52, k7)
    y0 = m1;  y1 = m6;  y2 = m3;  y3 = m4
    y4 = m5;  y5 = m2;  y6 = m7;  y7 = m0

For every input that the ports allow, each intermediate value of the row pass
fits in 32 bits and of the column pass in 40 bits, signed.

Scan order and contexts
-----------------------

Position ``p = r N + c`` is row ``r`` (vertical frequency) and column ``c``.
Scan index ``i`` maps to a position by the type's class:

- 2D: the scan table, written over the ring (``pos8`` or ``pos4`` of word
  ``i``);
- vertical: row by row, ``r = i / N``, ``c = i mod N``;
- horizontal: column by column, ``r = i mod N``, ``c = i / N``.

``pos8`` of words 0 to 63, and ``pos4`` of words 0 to 15, must each be a
permutation of the block's positions.

The hard level of a coefficient is ``q = min(rs16(a * recip), 32767)`` where
``rs16(v) = floor((v + 32768) / 65536)`` and ``recip`` is the block's DC
reciprocal at scan index 0 and its AC reciprocal elsewhere. The hard EOB
``E`` is one more than the highest scan index with ``q > 0``, or 0.

Levels are coded in reverse scan order. The context of scan index ``i`` uses
``lv[p] = min(q, 3)`` of the block at positions whose scan index is higher
than ``i``, and 0 at positions with a lower scan index and outside the block.
In every AV1 scan the neighbours inside the block have higher scan indices.
``mag`` is the sum of ``lv`` over five neighbours, and
``base = min((mag + 1) >> 1, 4)``:

.. list-table::
   :header-rows: 1

   * - Class
     - Neighbours (row, column) of ``(r, c)``
     - Context
   * - 2D
     - ``(r, c+1) (r+1, c) (r+1, c+1) (r, c+2) (r+2, c)``
     - 0 at ``i = 0``, else ``base + off``, with ``off8`` or ``off4`` of
       scan word ``i``
   * - vertical
     - ``(r+1, c) (r, c+1) (r+2, c) (r+3, c) (r+4, c)``
     - ``26 + {0, 5, 10}[min(r, 2)] + base``
   * - horizontal
     - ``(r, c+1) (r+1, c) (r, c+2) (r, c+3) (r, c+4)``
     - ``26 + {0, 5, 10}[min(c, 2)] + base``

Contexts therefore lie in 0..63 (0..40 for scan tables whose offsets are at
most 21). The rate word of scan index ``i`` is table entry ``{size, plane,
ctx}`` and holds ``R(l)`` for ``l = 0..3`` in bits ``[16l+15:16l]``.

Rate of a level
---------------

``R(l)`` for ``l`` of 0 to 3 is taken from the rate word. Above 3::

    R(l) = R(3) + over_cost[plane] * min(l - 3, 12) + G(l)
    G(l) = 512 * (2 * bitlen(l - 14) - 1)   for l >= 15, else 0

``bitlen(v)`` is the number of bits of ``v`` (``bitlen(1) = 1``). Sign costs
are part of the rate words.

Trellis
-------

Each lane runs the same recursion on its own candidate. ``s_i`` is the DC
step at scan index 0 and the AC step elsewhere, ``a_i`` and ``q_i`` the
magnitude and hard level at scan index ``i``, and ``lambda`` the block's
multiplier. For a level ``l``::

    x(l) = min(l * s_i, 2^19 - 1)
    d(l) = (x(l) - a_i)^2 - a_i^2            (so d(0) = 0)
    J(l) = d(l) + lambda * R(l)

``eobc(i)`` is ``eob_cost[plane][size][g]`` for an EOB of ``i + 1``, with
``g`` = 0, 1, 2, 3, 4, 5, 6 for EOB 1, 2, 3..4, 5..8, 9..16, 17..32, 33..64.

The lane keeps one cost ``C`` (48-bit signed, undefined at the start), the
EOB ``e`` and the level ``v_e`` at scan index ``e - 1``. For ``i`` from
``E - 1`` down to 0:

1. ``b1`` is the level among ``{0, q_i - 1, q_i}`` (those that are at least
   0) with the least ``J``, the smaller level on a tie.
2. ``b0`` is the level among ``{q_i - 1, q_i}`` (those that are at least 1)
   with the least ``J``, the smaller level on a tie; none if ``q_i = 0``.
3. ``A = C + J(b1)`` if ``C`` is defined. ``B = J(b0) + lambda * eobc(i)`` if
   ``b0`` exists.
4. If ``B`` exists and (``C`` is undefined or ``B < A``): ``C = B``,
   ``e = i + 1``, ``v_e = b0``. Otherwise ``C = A``.
5. ``w_i = b1``.

The lane's final levels are ``v_e`` at ``e - 1``, ``w_j`` for ``j < e - 1``
and 0 from ``e`` on, each with the sign of its coefficient. With ``S`` the
sum of ``a^2`` over all ``N*N`` positions::

    cost_coded = C + S + lambda * skip_cost[plane][size][1]
    cost_zero  = S + lambda * skip_cost[plane][size][0]

If ``E = 0`` or ``cost_zero <= cost_coded``, the lane reports EOB 0, all
levels 0 and ``cost_zero``; otherwise EOB ``e``, its levels and
``cost_coded``. Every reported cost lies in 0..2^47.

Decision and output
-------------------

The lane with the least reported cost wins, the lowest lane on a tie. The
record carries its type, lane, size, EOB and cost. The level at scan index
``j`` is the winner's signed level ``L_j``, and the coefficient is
``sign(L_j) * min(|L_j| * s_j, 2^19 - 1)``.

Ring
----

The ring is a chain of nodes, one per engine, closed through the host. A node
forwards every beat one ``ring_clk`` cycle later. Frames are separated by at
least one cycle with ``ring_in_valid`` low, and a frame's first beat after
such a cycle is its header.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[15:12]``
     - hop count; the node addresses a frame whose hop count is 0 on arrival,
       and every node forwards the header with the hop count less one
       (modulo 16)
   * - ``[11]``
     - done; sent as 0, set by the addressed node when it takes the operation
   * - ``[10]``
     - 1 write, 0 read
   * - ``[9:8]``
     - kind: 0 configuration register, 1 scan table word, 2 rate word, 3 step
       word
   * - ``[7:0]``
     - address

.. list-table::
   :header-rows: 1

   * - Frame
     - Payload beats after the header
   * - configuration write
     - 1: ``data[15:0]``
   * - scan table write
     - 2: ``data[15:0]``, ``data[27:16]`` (bits 15:12 of the beat ignored)
   * - rate or step write
     - 4: ``data[15:0]``, ``data[31:16]``, ``data[47:32]``, ``data[63:48]``
   * - any read
     - 5: status, ``data[15:0]``, ``data[31:16]``, ``data[47:32]``,
       ``data[63:48]``; sent as zeros

The addressed node takes an operation when its two-entry holding FIFO has a
free entry and ``ring_rst_n`` is not in effect. Operations are performed in
the order taken. A read frame that reaches its node carries back, in its
payload, the result of the node's last completed read: status ``{valid,
5'b0, kind[1:0], addr[7:0]}`` and the 64-bit data (zero-extended). ``valid``
is cleared when the node takes a read and set when that read's data arrives,
so the host issues a read and collects it with the next read frame to the
node. While the node holds no valid result, a read frame carries zeros in
place of the status and the data. The payload passes unchanged through every other node, and through the
addressed node while it is in ring reset.

The host keeps at least 8 ``ring_clk`` cycles between the headers of two
frames to one node. Then the FIFO always has room, except while ``rst_n``
holds the core. Operations then wait in the FIFO, and once two wait, every
further frame to the node comes back not done, however far apart the frames
are, until the core has performed the first of them after the reset. Closer
frames may come back not done, and the host repeats them. Every operation is
idempotent.

Address maps
------------

Configuration registers are 16 bits and have no reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
   * - ``0x00 + 14 plane + 7 size + g``
     - ``eob_cost[plane][size][g]``, ``g`` = 0..6
   * - ``0x20 + 4 plane + 2 size + coded``
     - ``skip_cost[plane][size][coded]``
   * - ``0x28 + plane``
     - ``over_cost[plane]``
   * - ``0x30``
     - identity, read only: ``{8'hD5, 4'h0, LANES[3:0]}``

Writes elsewhere are ignored, and reads elsewhere return 0.

Table words:

- Scan table word ``i`` (``addr[5:0]``), 28 bits: ``pos8[5:0]`` in
  ``[5:0]``, ``off8[4:0]`` in ``[10:6]``, ``pos4[3:0]`` in ``[14:11]``,
  ``off4[4:0]`` in ``[19:15]``, bits ``[27:20]`` stored and unused. A write
  goes to every lane's table, and a read comes from lane 0.
- Rate word ``addr = {size, plane, ctx[5:0]}``, 64 bits. A write goes to
  both copies, each to bank ``ctx[1:0]`` and its partner bank
  ``ctx[1:0] xor 2``, at bank address ``{ctx[1], size, plane, ctx[5:2]}``. A
  read comes from copy A's bank ``ctx[1:0]``.
- Step word ``addr = qidx``, 64 bits: DC step ``[15:0]``, AC step
  ``[31:16]``, DC reciprocal ``[47:32]``, AC reciprocal ``[63:48]``. It is
  stored in bank ``qidx[1:0]`` of both copies at bank address
  ``128 + qidx[7:2]``, and read from copy A.

Tables and registers power up undefined and keep their contents through both
resets. The host loads them before the first block.

Shared resources
----------------

- Rate banks: a bank grants one access a cycle, ring access first, then the
  block's step read, then the lanes. The two lanes of a copy are served from
  a word's bank or from its partner, which hold the same data, so which lane
  gets which bank is free and never changes a result. A lane that gets
  neither bank holds its issue stages for the cycle.
- A ring write to a table while blocks are in flight takes effect between two
  reads. A block that uses the entry may see the old or the new word at each
  scan index, so the host changes only entries that no block in flight uses.
  The same holds for configuration registers.
- A ring read and write of one register or word are performed in the order the
  node took them, so a read taken after a write returns the written data.
- ``lvl_ready`` and ``coef_ready`` are independent; see Outputs.

Resets
------

Both resets are asynchronous at the pins, and both clocks run while a reset is
low. Inside, assertion and release each pass a two-flop synchronizer, so a
reset acts from the third edge of its clock at which its pin is low, and ends
at the third edge after the pin rises. Only the gating of ``res_ready`` and
the output valids by ``rst_n`` acts at once.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Every block in the engine is dropped, and a block partly sent is not
       completed. The next beat accepted starts a block. Ring operations
       already taken wait and are performed after the reset, then marked as
       read results as usual. The node goes on taking operations while a
       FIFO entry is free, so frames to it come back not done once two
       operations wait. A read frame whose header comes 12 or more
       ``ring_clk`` cycles after the rise of ``rst_n`` carries the result of
       the read before it; an earlier one may carry no valid result.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - The node still forwards frames and counts hops, but takes no
       operation, so frames to it come back not done. Operations taken within
       16 ``ring_clk`` cycles before the reset may be dropped: the host repeats
       them. The read result is cleared. Blocks go on.
   * - both
     - the longer of the two
     - Both effects. A ring reset that begins while ``rst_n`` holds the
       core keeps the FIFO, and its operations are performed after the core
       reset. So does a ring reset that begins after ``rst_n`` rises, while
       an operation that waited for the core has not yet been performed,
       however soon after the rise it begins. The read result is cleared, and a read kept in the FIFO sets it
       again when it is performed. A ring reset that begins before ``rst_n``
       falls empties the FIFO as it does alone. If the two pins rise within
       one ``ring_clk`` cycle of each other, the node empties its FIFO and
       the operations it held are lost. If they rise 4 or more cycles apart,
       the operations are kept, and between the two either may happen. Used
       at power-up, where both pins must rise within one ``ring_clk`` cycle
       of each other, or the node may perform operations from the FIFO's
       arbitrary first state after the reset. At power-up, hold
       ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles and at least as
       many as the ring has nodes, and let the host drop beats that reach it
       before its first frame.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A residual beat or a ring frame may be offered in the first cycle after its
reset pin rises. The reset still acts at the first two edges of its clock
after the rise, so the access is held off there and taken once the reset has
ended. With both resets, each port follows its own reset.

.. list-table::
   :header-rows: 1

   * - Access
     - Edge after the pin rises
     - Outcome
   * - residual beat, after ``rst_n``
     - 1st and 2nd ``clk`` edge
     - not taken, ``res_ready`` is low
   * - residual beat, after ``rst_n``
     - 3rd or 4th ``clk`` edge
     - taken at the first edge with ``res_ready`` high, which is the 4th at
       the latest when the engine is empty; the beat starts a block
   * - frame to the node, after ``ring_rst_n``
     - 1st and 2nd ``ring_clk`` edge
     - not taken; the frame comes back not done with its payload unchanged,
       and the host repeats it
   * - frame to the node, after ``ring_rst_n``
     - 3rd ``ring_clk`` edge and later
     - taken if the holding FIFO has a free entry; it is empty after a ring
       reset alone, after one that began before ``rst_n`` fell, and at
       power-up, and after a ring reset inside a core reset it holds the
       operations kept until the core performs them

Scan
----

In shift mode ``scan_mode`` is 1, both clocks run at 10 ns on the same
edges, and ``scan_en`` is 1 while the chains shift. ``scan_en`` is synchronous
to ``clk`` in this mode. It must settle within 8 ns of a rising edge and may
change no earlier than that edge. Scan flops have an inverting output, so each chain inverts the data at
every flop. ``scan_mode`` bypasses the reset synchronizers, so that ``rst_n``
and ``ring_rst_n`` act directly. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. In functional mode ``scan_out`` carries no meaning.
