`timescale 1ns/1ps

package rdoq_tb_pkg;
  import rdoq_model_pkg::*;

  // random streams, one for each process so that every simulator sees the same stimulus
  localparam int S_BLOCK = 0;
  localparam int S_DEC   = 1;
  localparam int S_LVL   = 2;
  localparam int S_COEF  = 3;
  localparam int S_RING  = 4;
  localparam int S_JUNK  = 5;
  localparam int S_RJUNK = 6;
  localparam int S_TEST  = 7;
  localparam int S_TABLE = 8;

  longint unsigned stream_state [9];

  rdoq_tables host_tables = new();

  function automatic longint unsigned splitmix(longint unsigned x);
    x += 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic void seed_streams(int seed);
    foreach (stream_state[k]) stream_state[k] = splitmix(longint'(seed) * 64'h1_0000 + k + 1) | 1;
  endfunction

  function automatic longint unsigned rand64(int stream);
    longint unsigned x = stream_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    stream_state[stream] = x;
    return x * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned rand32(int stream);
    return rand64(stream) >> 32;
  endfunction

  // uniform in lo..hi
  function automatic int pick(int stream, int lo, int hi);
    return lo + int'(rand64(stream) % longint'(hi - lo + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return pick(stream, 0, 99) < percent;
  endfunction

  // RING FRAMES

  typedef struct packed {
    logic [3:0]       hop;
    logic             done;
    logic             write;
    logic [1:0]       kind;
    logic [7:0]       addr;
    logic [63:0]      data;
    logic [4:0][15:0] payload;
    logic [2:0]       length;
  } frame_t;

  function automatic int length_of(logic write, logic [1:0] kind);
    if (!write) return 5;
    case (kind)
      2'd0:    return 1;
      2'd1:    return 2;
      default: return 4;
    endcase
  endfunction

  // unused bits of a scan write beat carry noise
  function automatic frame_t make_frame(int hop, bit write, int kind, int addr, logic [63:0] data);
    frame_t f;
    f = '0;
    f.hop = 4'(hop);
    f.write = write;
    f.kind = 2'(kind);
    f.addr = 8'(addr);
    f.data = data;
    f.length = 3'(length_of(write, 2'(kind)));
    if (write) begin
      f.payload[0] = data[15:0];
      f.payload[1] = (kind == KIND_SCAN) ? {4'(rand32(S_RING)), data[27:16]} : data[31:16];
      f.payload[2] = data[47:32];
      f.payload[3] = data[63:48];
    end
    return f;
  endfunction

  // TABLE CONTENTS

  // AV1 default zig-zag: odd diagonals run down-left, even ones up-right
  function automatic int zigzag(int n, int i);
    int idx = 0;
    for (int d = 0; d < 2 * n - 1; d++)
      for (int k = 0; k < n; k++) begin
        int r = (d % 2) ? k : n - 1 - k;
        int c = d - r;
        if (c >= 0 && c < n) begin
          if (idx == i) return r * n + c;
          idx++;
        end
      end
    return 0;
  endfunction

  function automatic int position_offset(int n, int pos);
    int offsets [5] = '{0, 1, 6, 6, 21};
    int sum = pos / n + pos % n;
    return offsets[(sum > 4) ? 4 : sum];
  endfunction

  function automatic logic [27:0] scan_word(int i, int stream);
    logic [27:0] w;
    w = 28'(rand32(stream));
    w[5:0] = 6'(zigzag(8, i));
    w[10:6] = 5'(position_offset(8, zigzag(8, i)));
    if (i < 16) begin
      w[14:11] = 4'(zigzag(4, i));
      w[19:15] = 5'(position_offset(4, zigzag(4, i)));
    end
    return w;
  endfunction

  // any order of positions; offsets as for the default table
  function automatic logic [27:0] table_word(int pos8, int pos4, int stream);
    logic [27:0] w;
    w = 28'(rand32(stream));
    w[5:0] = 6'(pos8);
    w[10:6] = 5'(position_offset(8, pos8));
    if (pos4 >= 0) begin
      w[14:11] = 4'(pos4);
      w[19:15] = 5'(position_offset(4, pos4));
    end
    return w;
  endfunction

  function automatic void shuffle(ref int order [$], input int n, int stream);
    order.delete();
    for (int k = 0; k < n; k++) order.push_back(k);
    for (int k = n - 1; k > 0; k--) begin
      int j = pick(stream, 0, k);
      int t = order[k];
      order[k] = order[j];
      order[j] = t;
    end
  endfunction

  // level costs rise with the level
  function automatic logic [63:0] rate_word(int stream);
    int r0 = pick(stream, 40, 700);
    int r1 = r0 + pick(stream, 250, 1600);
    int r2 = r1 + pick(stream, 150, 1400);
    int r3 = r2 + pick(stream, 150, 1400);
    return {16'(r3), 16'(r2), 16'(r1), 16'(r0)};
  endfunction

  function automatic logic [15:0] config_value(int addr, int stream);
    if (addr <= 8'h1B) return 16'(pick(stream, 100, 600) * (1 + addr % 7) / 2);
    if (addr <= 8'h27) return 16'(pick(stream, 50, 900));
    return 16'(pick(stream, 300, 1100));
  endfunction

  function automatic logic [63:0] step_word(int dc, int ac);
    return {16'((65536 + ac / 2) / ac), 16'((65536 + dc / 2) / dc), 16'(ac), 16'(dc)};
  endfunction

  // BLOCKS

  localparam int R_RANDOM  = 0;
  localparam int R_ZERO    = 1;
  localparam int R_FLAT    = 2;
  localparam int R_CHECKER = 3;
  localparam int R_STRIPES = 4;
  localparam int R_SMOOTH  = 5;
  localparam int R_SPARSE  = 6;
  localparam int R_EXTREME = 7;

  function automatic block_t make_block(int stream, bit size, bit plane, int qidx, int lambda,
                                        logic [LANES-1:0][3:0] types, int pattern, int amp);
    block_t b;
    int n = size ? 8 : 4;
    int gx = pick(stream, -amp, amp), gy = pick(stream, -amp, amp);
    b = '0;
    b.size = size;
    b.plane = plane;
    b.qidx = 8'(qidx);
    b.lambda = 16'(lambda);
    b.tx_type = types;
    for (int p = 0; p < n * n; p++) begin
      int r = p / n, c = p % n, v;
      case (pattern)
        R_ZERO:    v = 0;
        R_FLAT:    v = amp;
        R_CHECKER: v = ((r + c) % 2) ? -2048 : 2047;
        R_STRIPES: v = (r % 2) ? amp : -amp - 1;
        R_SMOOTH:  v = (gx * c + gy * r) / n + pick(stream, -2, 2);
        R_SPARSE:  v = chance(stream, 10) ? pick(stream, -amp, amp) : 0;
        R_EXTREME: v = chance(stream, 50) ? 2047 : -2048;
        default:   v = pick(stream, -amp, amp);
      endcase
      if (v > 2047) v = 2047;
      if (v < -2048) v = -2048;
      b.res[p] = 12'(v);
    end
    return b;
  endfunction

  // lane k takes list[k % 4]
  function automatic logic [LANES-1:0][3:0] lane_types(int t0, int t1, int t2, int t3);
    int list [4] = '{t0, t1, t2, t3};
    logic [LANES-1:0][3:0] t;
    for (int k = 0; k < LANES; k++) t[k] = 4'(list[k % 4]);
    return t;
  endfunction

  // every lane of one class: 0 2D, 1 vertical, 2 horizontal
  function automatic logic [LANES-1:0][3:0] class_types(int stream, int cls);
    logic [LANES-1:0][3:0] t;
    for (int k = 0; k < LANES; k++) t[k] = (cls == 0) ? 4'(pick(stream, 0, 9)) : 4'(9 + cls + 2 * pick(stream, 0, 2));
    return t;
  endfunction

  function automatic logic [LANES-1:0][3:0] random_types(int stream);
    logic [LANES-1:0][3:0] t;
    for (int k = 0; k < LANES; k++) t[k] = 4'(pick(stream, 0, 15));
    return t;
  endfunction

  function automatic string describe(block_t b);
    string s;
    int n = b.size ? 8 : 4;
    s = $sformatf("size %0d plane %0d qidx %0d lambda %0d types", n, b.plane, b.qidx, b.lambda);
    for (int k = 0; k < LANES; k++) s = {s, $sformatf(" %0d", b.tx_type[k])};
    s = {s, " residual"};
    for (int p = 0; p < n * n; p++) s = {s, $sformatf(" %0d", $signed(b.res[p]))};
    return s;
  endfunction

  function automatic string describe_record(logic [47:0] r);
    return $sformatf("type %0d lane %0d size %0d eob %0d cost e%0d m%0d",
                     r[47:44], r[43:41], r[40], r[39:33], r[32:27], r[26:0]);
  endfunction

endpackage
