`timescale 1ns/1ps

package rdoq_model_pkg;

  localparam int LANES = rdoq_pkg::LANES;
  localparam logic [15:0] IDENTITY_WORD = {8'hD5, 4'h0, 4'(LANES)};

  // ring operation kinds
  localparam int KIND_CONFIG = 0;
  localparam int KIND_SCAN   = 1;
  localparam int KIND_RATE   = 2;
  localparam int KIND_STEP   = 3;

  // one-dimensional kernels
  localparam int K_DCT      = 0;
  localparam int K_ADST     = 1;
  localparam int K_FLIPADST = 2;
  localparam int K_IDENTITY = 3;

  // scan classes
  localparam int CLASS_2D         = 0;
  localparam int CLASS_VERTICAL   = 1;
  localparam int CLASS_HORIZONTAL = 2;

  localparam longint C4  = 8153, C8  = 8035, C12 = 7839, C16 = 7568;
  localparam longint C20 = 7225, C24 = 6811, C28 = 6333, C32 = 5793;
  localparam longint C36 = 5197, C40 = 4551, C44 = 3862, C48 = 3135;
  localparam longint C52 = 2378, C56 = 1598, C60 = 803;
  localparam longint S1 = 2642, S2 = 4964, S3 = 6689, S4 = 7606;

  typedef longint vec8_t [8];
  typedef longint blk64_t [64];

  // BLOCKS AND RESULTS

  typedef struct packed {
    logic [LANES-1:0][3:0] tx_type;
    logic [15:0]           lambda;
    logic [7:0]            qidx;
    logic                  plane;
    logic                  size;          // 0 4x4, 1 8x8
    logic [63:0][11:0]     res;           // raster r*N+c
  } block_t;

  typedef struct packed {
    logic [47:0]       record;
    logic [15:0][63:0] lvl_beat;
    logic [15:0][79:0] coef_beat;
  } result_t;

  typedef struct {
    longint cost;
    int     eob;
    int     hard_eob;
    int     level [64];                   // signed, by scan index
  } lane_t;

  // ARITHMETIC HELPERS

  function automatic longint rs(longint v, int s);
    return (v + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat16(longint v);
    if (v > 32767) return 32767;
    if (v < -32768) return -32768;
    return v;
  endfunction

  function automatic longint btf(longint w0, longint u0, longint w1, longint u1);
    return rs(w0 * u0 + w1 * u1, 13);
  endfunction

  function automatic int bitlen(longint v);
    int n = 0;
    while (v > 0) begin
      n++;
      v = v >> 1;
    end
    return n;
  endfunction

  function automatic longint min64(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint abs64(longint v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic longint square(longint v);
    return v * v;
  endfunction

  // KERNELS

  function automatic vec8_t dct4(vec8_t u);
    vec8_t y;
    longint a0, a1, a2, a3;
    y = '{default: 0};
    a0 = u[0] + u[3];  a1 = u[1] + u[2];  a2 = u[1] - u[2];  a3 = u[0] - u[3];
    y[0] = btf(C32, a0, C32, a1);
    y[2] = btf(-C32, a1, C32, a0);
    y[1] = btf(C48, a2, C16, a3);
    y[3] = btf(C48, a3, -C16, a2);
    return y;
  endfunction

  function automatic vec8_t dct8(vec8_t u);
    vec8_t y;
    longint a0, a1, a2, a3, a4, a5, a6, a7;
    longint b0, b1, b2, b3, b5, b6, d4, d5, d6, d7;
    a0 = u[0] + u[7];  a1 = u[1] + u[6];  a2 = u[2] + u[5];  a3 = u[3] + u[4];
    a4 = u[3] - u[4];  a5 = u[2] - u[5];  a6 = u[1] - u[6];  a7 = u[0] - u[7];
    b0 = a0 + a3;  b1 = a1 + a2;  b2 = a1 - a2;  b3 = a0 - a3;
    b5 = btf(-C32, a5, C32, a6);
    b6 = btf(C32, a6, C32, a5);
    y[0] = btf(C32, b0, C32, b1);
    y[4] = btf(-C32, b1, C32, b0);
    y[2] = btf(C48, b2, C16, b3);
    y[6] = btf(C48, b3, -C16, b2);
    d4 = a4 + b5;  d5 = a4 - b5;  d6 = a7 - b6;  d7 = a7 + b6;
    y[1] = btf(C56, d4, C8, d7);
    y[7] = btf(C56, d7, -C8, d4);
    y[5] = btf(C24, d5, C40, d6);
    y[3] = btf(C24, d6, -C40, d5);
    return y;
  endfunction

  function automatic vec8_t adst4(vec8_t u);
    vec8_t y;
    longint p0, p1, p2, p3;
    y = '{default: 0};
    p0 = S1 * u[0] + S2 * u[1] + S4 * u[3];
    p1 = S3 * (u[0] + u[1] - u[3]);
    p2 = S4 * u[0] - S1 * u[1] + S2 * u[3];
    p3 = S3 * u[2];
    y[0] = rs(p0 + p3, 13);
    y[1] = rs(p1, 13);
    y[2] = rs(p2 - p3, 13);
    y[3] = rs(p2 - p0 + p3, 13);
    return y;
  endfunction

  function automatic vec8_t adst8(vec8_t u);
    vec8_t y;
    longint e0, e1, e2, e3, e4, e5, e6, e7;
    longint f2, f3, f6, f7;
    longint g0, g1, g2, g3, g4, g5, g6, g7;
    longint h4, h5, h6, h7;
    longint k0, k1, k2, k3, k4, k5, k6, k7;
    longint m0, m1, m2, m3, m4, m5, m6, m7;
    e0 = u[0];   e1 = -u[7];  e2 = -u[3];  e3 = u[4];
    e4 = -u[1];  e5 = u[6];   e6 = u[2];   e7 = -u[5];
    f2 = btf(C32, e2, C32, e3);  f3 = btf(C32, e2, -C32, e3);
    f6 = btf(C32, e6, C32, e7);  f7 = btf(C32, e6, -C32, e7);
    g0 = e0 + f2;  g1 = e1 + f3;  g2 = e0 - f2;  g3 = e1 - f3;
    g4 = e4 + f6;  g5 = e5 + f7;  g6 = e4 - f6;  g7 = e5 - f7;
    h4 = btf(C16, g4, C48, g5);   h5 = btf(C48, g4, -C16, g5);
    h6 = btf(-C48, g6, C16, g7);  h7 = btf(C16, g6, C48, g7);
    k0 = g0 + h4;  k1 = g1 + h5;  k2 = g2 + h6;  k3 = g3 + h7;
    k4 = g0 - h4;  k5 = g1 - h5;  k6 = g2 - h6;  k7 = g3 - h7;
    m0 = btf(C4, k0, C60, k1);    m1 = btf(C60, k0, -C4, k1);
    m2 = btf(C20, k2, C44, k3);   m3 = btf(C44, k2, -C20, k3);
    m4 = btf(C36, k4, C28, k5);   m5 = btf(C28, k4, -C36, k5);
    m6 = btf(C52, k6, C12, k7);   m7 = btf(C12, k6, -C52, k7);
    y[0] = m1;  y[1] = m6;  y[2] = m3;  y[3] = m4;
    y[4] = m5;  y[5] = m2;  y[6] = m7;  y[7] = m0;
    return y;
  endfunction

  function automatic vec8_t kernel(int kind, int n, vec8_t u);
    vec8_t v, y;
    y = '{default: 0};
    case (kind)
      K_DCT:      y = (n == 8) ? dct8(u) : dct4(u);
      K_ADST:     y = (n == 8) ? adst8(u) : adst4(u);
      K_FLIPADST: begin
        v = '{default: 0};
        for (int i = 0; i < n; i++) v[i] = u[n - 1 - i];
        y = (n == 8) ? adst8(v) : adst4(v);
      end
      default:
        for (int i = 0; i < n; i++) y[i] = (n == 8) ? 2 * u[i] : rs(5793 * u[i], 12);
    endcase
    return y;
  endfunction

  // TYPES

  function automatic int vertical_kernel(int t);
    case (t)
      0, 2, 5, 10:    return K_DCT;
      1, 3, 7, 12:    return K_ADST;
      4, 6, 8, 14:    return K_FLIPADST;
      default:        return K_IDENTITY;
    endcase
  endfunction

  function automatic int horizontal_kernel(int t);
    case (t)
      0, 1, 4, 11:    return K_DCT;
      2, 3, 8, 13:    return K_ADST;
      5, 6, 7, 15:    return K_FLIPADST;
      default:        return K_IDENTITY;
    endcase
  endfunction

  function automatic int type_class(int t);
    if (t <= 9) return CLASS_2D;
    return (t % 2 == 0) ? CLASS_VERTICAL : CLASS_HORIZONTAL;
  endfunction

  // two passes; result in raster order, unclamped
  function automatic blk64_t transform(block_t blk, int t);
    blk64_t rows, cols;
    vec8_t u, y;
    int n = blk.size ? 8 : 4;
    rows = '{default: 0};
    cols = '{default: 0};

    // rows
    for (int r = 0; r < n; r++) begin
      u = '{default: 0};
      for (int c = 0; c < n; c++) u[c] = 4 * longint'(signed'(blk.res[r * n + c]));
      y = kernel(horizontal_kernel(t), n, u);
      for (int c = 0; c < n; c++) rows[r * n + c] = sat16((n == 8) ? rs(y[c], 1) : y[c]);
    end

    // columns
    for (int c = 0; c < n; c++) begin
      u = '{default: 0};
      for (int r = 0; r < n; r++) u[r] = rows[r * n + c];
      y = kernel(vertical_kernel(t), n, u);
      for (int r = 0; r < n; r++) cols[r * n + c] = y[r];
    end
    return cols;
  endfunction

  // TABLES AND REGISTERS

  class rdoq_tables;
    logic [27:0] scan [64];
    logic [63:0] rate [256];
    logic [63:0] step [256];
    logic [15:0] config_reg [64];

    function new();
      foreach (scan[i]) scan[i] = '0;
      foreach (rate[i]) rate[i] = '0;
      foreach (step[i]) step[i] = '0;
      foreach (config_reg[i]) config_reg[i] = '0;
    endfunction

    static function bit config_mapped(int addr);
      return (addr <= 8'h1B) || (addr >= 8'h20 && addr <= 8'h29);
    endfunction

    function void write(int kind, int addr, logic [63:0] data);
      case (kind)
        KIND_CONFIG: if (config_mapped(addr)) config_reg[addr] = data[15:0];
        KIND_SCAN:   scan[addr % 64] = data[27:0];
        KIND_RATE:   rate[addr] = data;
        default:     step[addr] = data;
      endcase
    endfunction

    function logic [63:0] read(int kind, int addr);
      case (kind)
        KIND_CONFIG: begin
          if (addr == 8'h30) return 64'(IDENTITY_WORD);
          if (config_mapped(addr)) return 64'(config_reg[addr]);
          return '0;
        end
        KIND_SCAN:   return 64'(scan[addr % 64]);
        KIND_RATE:   return rate[addr];
        default:     return step[addr];
      endcase
    endfunction

    function longint eob_cost(int plane, int size, int g);
      return config_reg[14 * plane + 7 * size + g];
    endfunction

    function longint skip_cost(int plane, int size, int coded);
      return config_reg[8'h20 + 4 * plane + 2 * size + coded];
    endfunction

    function longint over_cost(int plane);
      return config_reg[8'h28 + plane];
    endfunction

    function longint step_size(int qidx, bit ac);
      return ac ? step[qidx][31:16] : step[qidx][15:0];
    endfunction

    function longint reciprocal(int qidx, bit ac);
      return ac ? step[qidx][63:48] : step[qidx][47:32];
    endfunction

    function longint rate_of(int size, int plane, int ctx, int level);
      longint r;
      logic [63:0] w = rate[{size[0], plane[0], ctx[5:0]}];
      if (level <= 3) return w[16 * level +: 16];
      r = longint'(w[63:48]) + over_cost(plane) * min64(level - 3, 12);
      if (level >= 15) r += 512 * (2 * bitlen(level - 14) - 1);
      return r;
    endfunction
  endclass

  // SCAN AND CONTEXTS

  function automatic int scan_position(rdoq_tables tables, int cls, int n, int i);
    case (cls)
      CLASS_2D:       return (n == 8) ? int'(tables.scan[i][5:0]) : int'(tables.scan[i][14:11]);
      CLASS_VERTICAL: return i;
      default:        return (i % n) * n + i / n;
    endcase
  endfunction

  function automatic int scan_offset(rdoq_tables tables, int n, int i);
    return (n == 8) ? int'(tables.scan[i][10:6]) : int'(tables.scan[i][19:15]);
  endfunction

  function automatic int lv_at(int lv [64], int n, int r, int c);
    if (r >= n || c >= n) return 0;
    return lv[r * n + c];
  endfunction

  function automatic int context_of(rdoq_tables tables, int cls, int n, int i, int pos, int lv [64]);
    int r = pos / n, c = pos % n;
    int mag, base;
    case (cls)
      CLASS_2D:
        mag = lv_at(lv, n, r, c + 1) + lv_at(lv, n, r + 1, c) + lv_at(lv, n, r + 1, c + 1)
            + lv_at(lv, n, r, c + 2) + lv_at(lv, n, r + 2, c);
      CLASS_VERTICAL:
        mag = lv_at(lv, n, r + 1, c) + lv_at(lv, n, r, c + 1) + lv_at(lv, n, r + 2, c)
            + lv_at(lv, n, r + 3, c) + lv_at(lv, n, r + 4, c);
      default:
        mag = lv_at(lv, n, r, c + 1) + lv_at(lv, n, r + 1, c) + lv_at(lv, n, r, c + 2)
            + lv_at(lv, n, r, c + 3) + lv_at(lv, n, r, c + 4);
    endcase
    base = (mag + 1) >> 1;
    if (base > 4) base = 4;
    case (cls)
      CLASS_2D:       return (i == 0) ? 0 : base + scan_offset(tables, n, i);
      CLASS_VERTICAL: return 26 + 5 * ((r < 2) ? r : 2) + base;
      default:        return 26 + 5 * ((c < 2) ? c : 2) + base;
    endcase
  endfunction

  function automatic int eob_group(int eob);
    return bitlen(eob - 1);
  endfunction

  // LANE

  function automatic lane_t lane_eval(rdoq_tables tables, block_t blk, int lane);
    lane_t res;
    blk64_t coef;
    int n = blk.size ? 8 : 4;
    int nn = n * n;
    int t = blk.tx_type[lane];
    int cls = type_class(t);
    int size = blk.size, plane = blk.plane, qidx = blk.qidx;
    longint lambda = blk.lambda;
    int pos [64], q [64], lv [64], ctx [64], w [64];
    longint a [64];
    bit neg [64];
    longint s_sum, x, d, jb, best, cost_a, cost_b, cost, cost_coded, cost_zero;
    longint jl [3];
    bit defined;
    int hard_eob, e, ve, b0, b1, cand;

    coef = transform(blk, t);
    foreach (lv[p]) lv[p] = 0;
    s_sum = 0;
    for (int p = 0; p < nn; p++) s_sum += square(min64(abs64(coef[p]), 262143));

    // hard levels
    hard_eob = 0;
    for (int i = 0; i < nn; i++) begin
      longint mag;
      pos[i] = scan_position(tables, cls, n, i);
      mag = min64(abs64(coef[pos[i]]), 262143);
      a[i] = mag;
      neg[i] = coef[pos[i]] < 0;
      q[i] = int'(min64((mag * tables.reciprocal(qidx, i != 0) + 32768) >>> 16, 32767));
      if (q[i] > 0) hard_eob = i + 1;
    end
    // contexts in reverse scan order: a neighbour at a lower scan index is not coded yet and counts as 0
    for (int i = nn - 1; i >= 0; i--) begin
      ctx[i] = context_of(tables, cls, n, i, pos[i], lv);
      lv[pos[i]] = (q[i] > 3) ? 3 : q[i];
    end

    // trellis
    defined = 0;
    cost = 0;
    e = 0;
    ve = 0;
    foreach (w[i]) w[i] = 0;
    for (int i = hard_eob - 1; i >= 0; i--) begin
      longint step = tables.step_size(qidx, i != 0);
      longint jbest1, jbest0;
      bit have_b0;
      // J for levels q-1 and q, index 0 and 1; J(0) in slot 2
      for (int k = 0; k < 3; k++) begin
        int l = (k == 2) ? 0 : q[i] - 1 + k;
        if (l < 0) begin
          jl[k] = 0;
          continue;
        end
        x = min64(l * step, 524287);
        d = square(x - a[i]) - square(a[i]);
        jl[k] = d + lambda * tables.rate_of(size, plane, ctx[i], l);
      end

      // b1 over {0, q-1, q}, smaller level on a tie
      b1 = 0;
      jbest1 = jl[2];
      for (int k = 0; k < 2; k++) begin
        int l = q[i] - 1 + k;
        if (l >= 1 && jl[k] < jbest1) begin
          b1 = l;
          jbest1 = jl[k];
        end
      end

      // b0 over {q-1, q} at least 1
      have_b0 = q[i] > 0;
      b0 = 0;
      jbest0 = 0;
      if (have_b0) begin
        if (q[i] - 1 >= 1 && jl[0] <= jl[1]) begin
          b0 = q[i] - 1;
          jbest0 = jl[0];
        end else begin
          b0 = q[i];
          jbest0 = jl[1];
        end
      end

      cost_a = cost + jbest1;
      cost_b = jbest0 + lambda * tables.eob_cost(plane, size, eob_group(i + 1));
      if (have_b0 && (!defined || cost_b < cost_a)) begin
        cost = cost_b;
        e = i + 1;
        ve = b0;
      end else begin
        cost = cost_a;
      end
      defined = 1;
      w[i] = b1;
    end

    cost_coded = cost + s_sum + lambda * tables.skip_cost(plane, size, 1);
    cost_zero = s_sum + lambda * tables.skip_cost(plane, size, 0);
    res.hard_eob = hard_eob;
    foreach (res.level[i]) res.level[i] = 0;
    if (hard_eob == 0 || cost_zero <= cost_coded) begin
      res.eob = 0;
      res.cost = cost_zero;
    end else begin
      res.eob = e;
      res.cost = cost_coded;
      for (int j = 0; j < e; j++) begin
        int l = (j == e - 1) ? ve : w[j];
        res.level[j] = neg[j] ? -l : l;
      end
    end
    return res;
  endfunction

  // DECISION AND OUTPUT

  function automatic logic [32:0] cost_float(longint v);
    int e = bitlen(v) - 27;
    logic [26:0] m;
    if (e < 0) e = 0;
    m = (e == 0) ? v[26:0] : 27'(v >> (e - 1));
    return {6'(e), m};
  endfunction

  function automatic result_t block_eval(rdoq_tables tables, block_t blk, output lane_t lanes [LANES]);
    result_t out;
    int n = blk.size ? 8 : 4;
    int win = 0;
    lane_t best;
    for (int k = 0; k < LANES; k++) begin
      lanes[k] = lane_eval(tables, blk, k);
      if (lanes[k].cost < lanes[win].cost) win = k;
    end
    best = lanes[win];
    out = '0;
    out.record = {blk.tx_type[win], 3'(win), blk.size, 7'(best.eob), cost_float(best.cost)};
    for (int j = 0; j < n * n; j++) begin
      longint l = best.level[j];
      longint mag = min64(abs64(l) * tables.step_size(blk.qidx, j != 0), 524287);
      out.lvl_beat[j / 4][16 * (j % 4) +: 16] = 16'(l);
      out.coef_beat[j / 4][20 * (j % 4) +: 20] = 20'((l < 0) ? -mag : mag);
    end
    return out;
  endfunction

  function automatic result_t evaluate(rdoq_tables tables, block_t blk);
    lane_t lanes [LANES];
    return block_eval(tables, blk, lanes);
  endfunction

  function automatic int beats_of(logic size);
    return size ? 16 : 4;
  endfunction

  function automatic string type_name(int t);
    string names [16] = '{"DCT_DCT", "ADST_DCT", "DCT_ADST", "ADST_ADST", "FLIPADST_DCT",
                          "DCT_FLIPADST", "FLIPADST_FLIPADST", "ADST_FLIPADST", "FLIPADST_ADST",
                          "IDTX", "V_DCT", "H_DCT", "V_ADST", "H_ADST", "V_FLIPADST", "H_FLIPADST"};
    return names[t];
  endfunction

endpackage
