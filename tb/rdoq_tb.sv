`timescale 1ns/1ps

module rdoq_tb;
  import rdoq_model_pkg::*;
  import rdoq_tb_pkg::*;

  localparam int  CHAINS = rdoq_pkg::SCAN_CHAINS;
  localparam real STROBE = 0.85;             // fraction of a clk period after the edge
  localparam real DRIVE = 0.1;
  localparam int  WATCHDOG = 5000;           // clk cycles without progress
  localparam int  MAX_ERRORS = 25;

  // CLOCKS AND RESETS

  real   period_ns = 1.0;
  real   ring_period_ns = 10.0;
  string test = "workload";
  int    seed = 1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // DUT

  logic                res_valid = 1'b0;
  logic                res_ready;
  logic [47:0]         res_data = '0;
  logic                res_tx_size = 1'b0;
  logic                res_plane = 1'b0;
  logic [7:0]          res_qidx = '0;
  logic [15:0]         res_lambda = '0;
  logic [4*LANES-1:0]  res_tx_type = '0;
  logic                dec_valid;
  logic                dec_ready = 1'b1;
  logic [47:0]         dec_record;
  logic                lvl_valid;
  logic                lvl_ready = 1'b1;
  logic                lvl_last;
  logic [63:0]         lvl_data;
  logic                coef_valid;
  logic                coef_ready = 1'b1;
  logic                coef_last;
  logic [79:0]         coef_data;
  logic                ring_in_valid;
  logic [15:0]         ring_in_data;
  logic                ring_out_valid;
  logic [15:0]         ring_out_data;
  logic [CHAINS-1:0]   scan_out;

  rdoq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ({CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_tx_size    (res_tx_size),
    .res_plane      (res_plane),
    .res_qidx       (res_qidx),
    .res_lambda     (res_lambda),
    .res_tx_type    (res_tx_type),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_record     (dec_record),
    .lvl_valid      (lvl_valid),
    .lvl_ready      (lvl_ready),
    .lvl_last       (lvl_last),
    .lvl_data       (lvl_data),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_last      (coef_last),
    .coef_data      (coef_data)
  );

  rdoq_ring_host u_host (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // BOOKKEEPING

  typedef struct packed {
    block_t      blk;
    result_t     res;
    int          id;
    longint      t_first;
    longint      t_last;
  } expect_t;

  expect_t expect_dec [$];
  expect_t expect_lvl [$];
  expect_t expect_coef [$];
  int      lvl_index = 0;
  int      coef_index = 0;

  int      errors = 0;
  int      block_id = 0;
  int      blocks_sent = 0;
  int      blocks_dropped = 0;
  int      records_seen = 0;
  int      lvl_beats_seen = 0;
  int      coef_beats_seen = 0;
  int      reset_epoch = 0;
  int      beat_skew = 0;
  longint  cycle = 0;
  longint  last_progress = 0;
  longint  max_latency = 0;
  bit      trace = 1'b0;                      // +trace prints each record's latency
  longint  dec_times [$];

  // latency limit, judged on the blocks whose first beat came at or after calm_from
  localparam int LATENCY_LIMIT = 120;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  bit      limit_on = 0;
  longint  calm_from = 0;
  longint  limit_worst = 0;
  int      limit_judged = 0;
  int      limit_late = 0;
  longint  latency_of [int];                 // by block id
  longint  far_worst = 0;                    // blocks that start 600 cycles or more after calm_from

  // what the records and beats reached
  int      eob_zero = 0;
  int      eob_full = 0;
  int      lane_wins [LANES] = '{default: 0};
  int      type_wins [16] = '{default: 0};
  int      max_exponent = 0;
  int      max_level = 0;
  int      saturated_coefs = 0;
  bit      checking = 0;
  bit      ended = 0;
  event    strobe;

  // values at the coming clk edge
  bit      beat_accepted = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR: %s (cycle %0d, %t)", what, cycle, $realtime);
    if (errors == MAX_ERRORS) finish_fail("too many errors");
  endtask

  task automatic finish_fail(string why);
    if (ended) return;
    ended = 1;
    summary();
    $display("BENCH FAIL: %s", why);
    $error("bench failed: %s", why);
    $finish;
  endtask

  task automatic summary();
    string lanes = "", types = "";
    $display("test %s seed %0d: blocks %0d sent, %0d dropped by reset, %0d records, %0d level and %0d coefficient beats",
             test, seed, blocks_sent, blocks_dropped, records_seen, lvl_beats_seen, coef_beats_seen);
    $display("ring: %0d frames, %0d refused, %0d forwarded for other nodes, %0d read results checked, %0d ring resets, forwarding %0d cycles",
             u_host.frames_sent, u_host.frames_refused, u_host.frames_forwarded, u_host.reads_checked,
             u_host.ring_resets, u_host.latency);
    foreach (lane_wins[k]) lanes = {lanes, $sformatf(" %0d", lane_wins[k])};
    foreach (type_wins[k]) types = {types, $sformatf(" %0d", type_wins[k])};
    $display("records: EOB 0 %0d, EOB N*N %0d, largest exponent %0d, wins by lane%s, by type%s",
             eob_zero, eob_full, max_exponent, lanes, types);
    $display("beats: largest level %0d, saturated coefficients %0d, latency at most %0d cycles",
             max_level, saturated_coefs, max_latency);
    $display("errors: %0d core, %0d ring", errors, u_host.errors);
  endtask

  // OUTPUT READY PATTERNS

  localparam int READY_ALWAYS = 0, READY_RANDOM = 1, READY_BURSTY = 2, READY_LOW = 3;

  int dec_mode = READY_ALWAYS, lvl_mode = READY_ALWAYS, coef_mode = READY_ALWAYS;
  int dec_pct = 50, lvl_pct = 50, coef_pct = 50;
  int dec_run = 0, lvl_run = 0, coef_run = 0;
  int gap_pct = 0;
  bit junk_sideband = 1;

  function automatic logic next_ready(int mode, int pct, int stream, logic now, inout int run);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_LOW:    return 1'b0;
      READY_RANDOM: return chance(stream, pct);
      default: begin
        if (run > 0) begin
          run--;
          return now;
        end
        run = pick(stream, 1, 40);
        return chance(stream, pct);
      end
    endcase
  endfunction

  initial forever begin
    @(posedge clk);
    #(DRIVE * period_ns);
    dec_ready = next_ready(dec_mode, dec_pct, S_DEC, dec_ready, dec_run);
    lvl_ready = next_ready(lvl_mode, lvl_pct, S_LVL, lvl_ready, lvl_run);
    coef_ready = next_ready(coef_mode, coef_pct, S_COEF, coef_ready, coef_run);
  end

  task automatic readies(int dm, int lm, int cm, int pct = 50);
    dec_mode = dm;
    lvl_mode = lm;
    coef_mode = cm;
    dec_pct = pct;
    lvl_pct = pct;
    coef_pct = pct;
  endtask

  // CLOCK GENERATION

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(3.37);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // MONITOR

  bit          dec_stalled = 0, lvl_stalled = 0, coef_stalled = 0;
  logic [47:0] dec_stalled_record;
  logic [64:0] lvl_stalled_beat;
  logic [80:0] coef_stalled_beat;
  int          in_beat = 0, in_beats = 16;
  bit          last_wait_used = 0;
  int          since_rise = 0;
  bit          ready_seen = 0;

  initial forever begin
    @(posedge clk);
    #(STROBE * period_ns);
    cycle++;
    monitor();
    -> strobe;
  end

  always @(negedge rst_n) begin
    reset_epoch++;
    blocks_dropped += expect_dec.size();
    expect_dec.delete();
    expect_lvl.delete();
    expect_coef.delete();
    lvl_index = 0;
    coef_index = 0;
    beat_skew = 0;
  end

  task automatic compare_block(string port, expect_t e, int beat, logic [127:0] got, logic [127:0] want);
    fail($sformatf("%s mismatch on block %0d beat %0d: got %h want %h", port, e.id, beat, got, want));
    if (errors <= 4) $display("  block: %s", describe(e.blk));
    if (errors <= 4) $display("  expected record: %s", describe_record(e.res.record));
  endtask

  task automatic judge_latency(expect_t e);
    longint late = cycle - e.t_last;
    limit_judged++;
    latency_of[e.id] = late;
    if (late > limit_worst) limit_worst = late;
    if (e.t_first - calm_from >= 600 && late > far_worst) far_worst = late;
    if (late > LATENCY_LIMIT) limit_late++;
    if (late > LATENCY_LIMIT && limit_late == 1) begin
      fail($sformatf("record of block %0d %0d cycles after its last beat, more than %0d (beats from cycle %0d to %0d)",
                     e.id, late, LATENCY_LIMIT, e.t_first, e.t_last));
      $display("  block: %s", describe(e.blk));
    end
  endtask

  task automatic monitor();
    beat_accepted = 0;

    // outputs are forced low while rst_n is low
    if (rst_n !== 1'b1) begin
      if (res_ready !== 1'b0 || dec_valid !== 1'b0 || lvl_valid !== 1'b0 || coef_valid !== 1'b0)
        fail($sformatf("valid or ready high in reset: res_ready %b dec %b lvl %b coef %b",
                       res_ready, dec_valid, lvl_valid, coef_valid));
      checking = 1;
      since_rise = 0;
      ready_seen = 0;
      in_beat = 0;
      last_wait_used = 0;
      dec_stalled = 0;
      lvl_stalled = 0;
      coef_stalled = 0;
      return;
    end
    if (!checking) return;

    since_rise++;
    if ($isunknown({res_ready, dec_valid, lvl_valid, coef_valid})) begin
      fail($sformatf("unknown control output: res_ready %b dec_valid %b lvl_valid %b coef_valid %b",
                     res_ready, dec_valid, lvl_valid, coef_valid));
      return;
    end
    if (res_ready) ready_seen = 1;
    if (since_rise == 5 && !ready_seen) fail("res_ready not high within 4 cycles of reset");

    // residual beats
    if (res_valid && res_ready) begin
      beat_accepted = 1;
      last_progress = cycle;
      if (in_beat == 0) in_beats = res_tx_size ? 16 : 4;
      in_beat++;
      if (in_beat == in_beats) begin
        in_beat = 0;
        last_wait_used = 0;
      end
    end else if (res_valid && in_beat != 0) begin
      if (in_beat == in_beats - 1 && !last_wait_used) last_wait_used = 1;
      else fail($sformatf("res_ready low before beat %0d of a block", in_beat));
    end

    // held while stalled
    if (dec_stalled && (dec_valid !== 1'b1 || dec_record !== dec_stalled_record))
      fail("decision port changed while dec_ready was low");
    if (lvl_stalled && (lvl_valid !== 1'b1 || {lvl_last, lvl_data} !== lvl_stalled_beat))
      fail("level port changed while lvl_ready was low");
    if (coef_stalled && (coef_valid !== 1'b1 || {coef_last, coef_data} !== coef_stalled_beat))
      fail("coefficient port changed while coef_ready was low");

    if (dec_valid && $isunknown(dec_record)) fail("dec_record unknown while valid");
    if (lvl_valid && $isunknown({lvl_last, lvl_data})) fail("level beat unknown while valid");
    if (coef_valid && $isunknown({coef_last, coef_data})) fail("coefficient beat unknown while valid");

    // decision records
    if (dec_valid && dec_ready) begin
      records_seen++;
      last_progress = cycle;
      dec_times.push_back(cycle);
      if (expect_dec.size() == 0) fail($sformatf("decision record %h with no block outstanding", dec_record));
      else begin
        expect_t e = expect_dec.pop_front();
        if (dec_record !== e.res.record) begin
          compare_block("record", e, 0, 128'(dec_record), 128'(e.res.record));
          $display("  got record: %s", describe_record(dec_record));
        end
        if (cycle - e.t_last > max_latency) max_latency = cycle - e.t_last;
        if (limit_on && e.t_first >= calm_from) judge_latency(e);
        if (trace) $display("trace: record at %0d, %0d cycles after its last beat, %s",
                            cycle, cycle - e.t_last, describe_record(dec_record));
        if (dec_record[39:33] == 0) eob_zero++;
        if (dec_record[39:33] == (dec_record[40] ? 64 : 16)) eob_full++;
        if (dec_record[43:41] < LANES) lane_wins[dec_record[43:41]]++;
        type_wins[dec_record[47:44]]++;
        if (dec_record[32:27] > max_exponent) max_exponent = dec_record[32:27];
      end
    end

    // level beats
    if (lvl_valid && lvl_ready) begin
      lvl_beats_seen++;
      beat_skew++;
      last_progress = cycle;
      if (expect_lvl.size() == 0) fail($sformatf("level beat %h with no block outstanding", lvl_data));
      else begin
        expect_t e = expect_lvl[0];
        int nb = beats_of(e.blk.size);
        logic [64:0] want = {lvl_index == nb - 1, e.res.lvl_beat[lvl_index]};
        for (int m = 0; m < 4; m++)
          if (abs64(longint'($signed(lvl_data[16 * m +: 16]))) > max_level)
            max_level = int'(abs64(longint'($signed(lvl_data[16 * m +: 16]))));
        if ({lvl_last, lvl_data} !== want)
          compare_block("level", e, lvl_index, 128'({lvl_last, lvl_data}), 128'(want));
        if (++lvl_index == nb) begin
          lvl_index = 0;
          void'(expect_lvl.pop_front());
        end
      end
    end

    // coefficient beats
    if (coef_valid && coef_ready) begin
      coef_beats_seen++;
      beat_skew--;
      last_progress = cycle;
      if (expect_coef.size() == 0) fail($sformatf("coefficient beat %h with no block outstanding", coef_data));
      else begin
        expect_t e = expect_coef[0];
        int nb = beats_of(e.blk.size);
        logic [80:0] want = {coef_index == nb - 1, e.res.coef_beat[coef_index]};
        for (int m = 0; m < 4; m++)
          if (abs64(longint'($signed(coef_data[20 * m +: 20]))) == 524287) saturated_coefs++;
        if ({coef_last, coef_data} !== want)
          compare_block("coefficient", e, coef_index, 128'({coef_last, coef_data}), 128'(want));
        if (++coef_index == nb) begin
          coef_index = 0;
          void'(expect_coef.pop_front());
        end
      end
    end

    // the output stage buffers two beats for each port
    if (beat_skew > 4 || beat_skew < -4)
      fail($sformatf("level and coefficient ports apart by %0d beats", beat_skew));

    dec_stalled = dec_valid && !dec_ready;
    dec_stalled_record = dec_record;
    lvl_stalled = lvl_valid && !lvl_ready;
    lvl_stalled_beat = {lvl_last, lvl_data};
    coef_stalled = coef_valid && !coef_ready;
    coef_stalled_beat = {coef_last, coef_data};

    if ((expect_dec.size() > 0 || expect_lvl.size() > 0 || res_valid) && cycle - last_progress > WATCHDOG)
      finish_fail($sformatf("no progress for %0d cycles", WATCHDOG));
  endtask


  // RESIDUAL DRIVER

  // inputs change shortly after the clock edge, never with it
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE * period_ns);
  endtask

  task automatic drive_junk();
    res_data[31:0] = rand32(S_JUNK);
    res_data[47:32] = 16'(rand32(S_JUNK));
    if (junk_sideband) begin
      res_tx_size = 1'(rand32(S_JUNK));
      res_plane = 1'(rand32(S_JUNK));
      res_qidx = 8'(rand32(S_JUNK));
      res_lambda = 16'(rand32(S_JUNK));
      res_tx_type = 16'(rand32(S_JUNK));
    end
  endtask

  // the gap chance is taken at the block's start, so that a test can set it block by block
  task automatic send_block(block_t b, output bit ok);
    int nb = beats_of(b.size);
    int epoch = reset_epoch;
    int gap = gap_pct;
    longint t_first = 0;
    longint t_last = 0;
    ok = 0;
    for (int k = 0; k < nb; k++) begin
      bit accepted = 0;
      while (gap > 0 && chance(S_BLOCK, gap)) begin
        res_valid = 1'b0;
        drive_junk();
        @(strobe);
        next_cycle();
        if (epoch != reset_epoch) return;
      end
      res_valid = 1'b1;
      drive_junk();
      res_data = b.res[4 * k +: 4];
      if (k == 0 || !junk_sideband) begin
        res_tx_size = b.size;
        res_plane = b.plane;
        res_qidx = b.qidx;
        res_lambda = b.lambda;
        res_tx_type = b.tx_type;
      end
      while (!accepted) begin
        @(strobe);
        accepted = beat_accepted;
        t_last = cycle;
        next_cycle();
        if (epoch != reset_epoch) begin
          res_valid = 1'b0;
          return;
        end
      end
      if (k == 0) t_first = t_last;
    end
    begin
      expect_t e;
      e.blk = b;
      e.res = evaluate(host_tables, b);
      e.id = block_id++;
      e.t_first = t_first;
      e.t_last = t_last;
      expect_dec.push_back(e);
      expect_lvl.push_back(e);
      expect_coef.push_back(e);
    end
    blocks_sent++;
    ok = 1;
  endtask

  // the driver owns the residual port and is always aligned to the clock
  block_t send_queue [$];
  bit     driver_busy = 0;
  bit     input_noise = 0;

  initial forever begin
    next_cycle();
    while (send_queue.size() > 0) begin
      bit ok;
      driver_busy = 1;
      send_block(send_queue.pop_front(), ok);
      driver_busy = 0;
    end
    res_valid = input_noise ? 1'(rand32(S_JUNK)) : 1'b0;
    drive_junk();
  end

  // returns once the block is on its way, so that the next one follows without a gap
  task automatic send(block_t b);
    send_queue.push_back(b);
    while (send_queue.size() > 0) @(posedge clk);
  endtask

  task automatic idle_input(int cycles);
    while (send_queue.size() > 0 || driver_busy) @(posedge clk);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_outputs(int limit = 20000);
    int waited = 0;
    while (send_queue.size() > 0 || driver_busy) @(posedge clk);
    while (expect_dec.size() > 0 || expect_lvl.size() > 0 || expect_coef.size() > 0) begin
      next_cycle();
      if (++waited > limit) begin
        finish_fail("outputs never drained");
        return;
      end
    end
  endtask

  // STIMULUS

  int av1_qidx [$];
  logic [39:0] av1_steps [0:63];

  localparam int Q_STEP100 = 77;
  localparam int Q_UNIT = 253;
  localparam int Q_HUGE = 254;

  function automatic int pick_lambda();
    int r = pick(S_BLOCK, 0, 99);
    if (r < 10) return 0;
    if (r < 40) return pick(S_BLOCK, 1, 16);
    if (r < 70) return pick(S_BLOCK, 17, 400);
    if (r < 90) return pick(S_BLOCK, 401, 5000);
    return pick(S_BLOCK, 5001, 65535);
  endfunction

  function automatic int pick_qidx(bit low_steps);
    if (low_steps) return av1_qidx[pick(S_BLOCK, 0, 4)];
    return av1_qidx[pick(S_BLOCK, 0, av1_qidx.size() - 1)];
  endfunction

  // E near 64: large residuals and small steps
  function automatic block_t dense_block(bit size, bit plane, logic [LANES-1:0][3:0] types);
    int qidx = pick_qidx(1);
    int lambda = pick(S_BLOCK, 0, 6);
    return make_block(S_BLOCK, size, plane, qidx, lambda, types, R_RANDOM, 2047);
  endfunction

  function automatic block_t mixed_block(int size_mode, bit plane);
    bit size = (size_mode == 2) ? 1'(pick(S_BLOCK, 0, 1)) : 1'(size_mode);
    int pattern = pick(S_BLOCK, 0, 9);
    int amps [6] = '{2047, 900, 200, 40, 8, 2};
    int amp = amps[pick(S_BLOCK, 0, 5)];
    logic [LANES-1:0][3:0] types = random_types(S_BLOCK);
    int qidx, lambda;
    if (pattern > R_EXTREME) pattern = R_RANDOM;
    if (pattern == R_ZERO && chance(S_BLOCK, 50)) pattern = R_SMOOTH;
    if (chance(S_BLOCK, 10)) types = {LANES{types[0]}};
    qidx = pick_qidx(0);
    lambda = pick_lambda();
    return make_block(S_BLOCK, size, plane, qidx, lambda, types, pattern, amp);
  endfunction

  task automatic stream_mixed(int count, int size_mode, bit plane);
    repeat (count) send(mixed_block(size_mode, plane));
  endtask

  // TABLES

  // the scan table's offsets leave contexts 11 to 20 unused
  function automatic int rate_address(int size, int plane);
    int c = pick(S_RING, 0, 30);
    return {size[0], plane[0], 6'((c < 11) ? c : c + 10)};
  endfunction

  function automatic bit context_used(int c);
    return c <= 10 || (c >= 21 && c <= 40);
  endfunction

  task automatic load_tables();
    for (int a = 0; a <= 8'h29; a++)
      if (rdoq_tables::config_mapped(a)) u_host.write(KIND_CONFIG, a, 64'(config_value(a, S_TABLE)));
    for (int i = 0; i < 64; i++) u_host.write(KIND_SCAN, i, 64'(scan_word(i, S_TABLE)));
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 2; p++)
        for (int c = 0; c <= 40; c++)
          if (context_used(c)) u_host.write(KIND_RATE, {s[0], p[0], 6'(c)}, rate_word(S_TABLE));
    foreach (av1_qidx[i]) begin
      logic [39:0] w = av1_steps[i];
      u_host.write(KIND_STEP, w[39:32], step_word(w[31:16], w[15:0]));
    end
    u_host.write(KIND_STEP, Q_STEP100, step_word(100, 100));
    u_host.write(KIND_STEP, Q_UNIT, {16'hFFFF, 16'hFFFF, 16'd1, 16'd1});
    u_host.write(KIND_STEP, Q_HUGE, {16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF});
  endtask

  // every configuration register, which no reset may touch
  task automatic read_back_config();
    for (int a = 8'h00; a <= 8'h29; a++) begin
      if (a < 8'h1C || a >= 8'h20) u_host.read(KIND_CONFIG, 8'(a));
    end
    u_host.collect();
  endtask

  task automatic read_back_some(int count);
    repeat (count) begin
      case (pick(S_RING, 0, 3))
        0: u_host.read(KIND_CONFIG, pick(S_RING, 0, 8'h3F));
        1: u_host.read(KIND_SCAN, pick(S_RING, 0, 63));
        2: begin
          int plane = pick(S_RING, 0, 1);
          u_host.read(KIND_RATE, rate_address(pick(S_RING, 0, 1), plane));
        end
        default: u_host.read(KIND_STEP, av1_qidx[pick(S_RING, 0, av1_qidx.size() - 1)]);
      endcase
    end
    u_host.collect();
  endtask

  // plane 1 entries, for use while only plane 0 blocks are in flight
  task automatic rewrite_plane(int plane, int count);
    repeat (count) begin
      case (pick(S_RING, 0, 9))
        0: begin
          int a = 14 * plane + pick(S_RING, 0, 13);
          u_host.write(KIND_CONFIG, a, 64'(config_value(3, S_RING)));
        end
        9: u_host.write(KIND_CONFIG, 8'h28 + plane, 64'(config_value(8'h28, S_RING)));
        1: begin
          int a = 8'h20 + 4 * plane + pick(S_RING, 0, 3);
          u_host.write(KIND_CONFIG, a, 64'(config_value(8'h20, S_RING)));
        end
        2: u_host.read(KIND_RATE, rate_address(pick(S_RING, 0, 1), plane));
        3: u_host.pass_by(pick(S_RING, 1, 15));
        default: begin
          int a = rate_address(pick(S_RING, 0, 1), plane);
          u_host.write(KIND_RATE, a, rate_word(S_RING));
        end
      endcase
    end
  endtask

  // RESETS

  task automatic core_reset(int cycles, real offset);
    @(posedge clk);
    #(offset * period_ns);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    #(2.9);
    ring_rst_n = 1'b0;
    #(cycles * ring_period_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(61.3);
    ring_rst_n = 1'b1;
    #(9.1);
    rst_n = 1'b1;
    u_host.start_checking();
  endtask

  // TESTS

  task automatic test_workload();
    int skip = 8;
    for (int k = 0; k < 48; k++) send(dense_block(1, 0, random_types(S_BLOCK)));
    wait_outputs();
    if (dec_times.size() > skip + 1) begin
      real per_block = real'(dec_times[$] - dec_times[skip]) / real'(dec_times.size() - 1 - skip);
      $display("FIGURE cycles_per_block %0.2f", per_block);
      // the specification's sustained rate
      if (per_block > 72.0) fail($sformatf("%0.2f cycles a block, more than 72", per_block));
    end else fail("too few records for a throughput figure");
  endtask

  task automatic test_latency();
    logic [LANES-1:0][3:0] types;
    // isolated, every lane of one class
    for (int cls = 0; cls < 3; cls++)
      for (int k = 0; k < 3; k++) begin
        for (int l = 0; l < LANES; l++)
          types[l] = (cls == 0) ? 4'(pick(S_BLOCK, 0, 9)) : 4'(9 + cls + 2 * pick(S_BLOCK, 0, 2));
        send(make_block(S_BLOCK, 1, 0, 0, pick(S_BLOCK, 0, 3), types, R_RANDOM, 2047));
        wait_outputs();
        idle_input(20);
      end
    for (int k = 0; k < 3; k++) begin
      send(dense_block(0, 1, random_types(S_BLOCK)));
      wait_outputs();
      idle_input(20);
    end

    // saturated
    for (int k = 0; k < 16; k++) send(dense_block(1, k % 2, random_types(S_BLOCK)));
    for (int k = 0; k < 8; k++) send(dense_block(k % 2, 0, random_types(S_BLOCK)));
    wait_outputs();
    $display("FIGURE latency_cycles %0d", max_latency);
    // the specification's latency limit
    if (max_latency > 120) fail($sformatf("a record %0d cycles after its last beat, more than 120", max_latency));
  endtask

  task automatic test_types();
    for (int k = 0; k < 32; k++) begin
      logic [LANES-1:0][3:0] types;
      bit size = k % 2;
      bit plane = 1'(pick(S_BLOCK, 0, 1));
      int qidx = pick_qidx(0);
      int lambda = pick_lambda();
      int pattern = pick(S_BLOCK, 0, 1) ? R_RANDOM : R_SMOOTH;
      for (int l = 0; l < LANES; l++) types[l] = 4'((k / 2 + 4 * l) % 16);
      send(make_block(S_BLOCK, size, plane, qidx, lambda, types, pattern, (k % 3 == 0) ? 2047 : 300));
    end
    readies(READY_RANDOM, READY_RANDOM, READY_RANDOM, 80);
    for (int k = 0; k < 16; k++) send(mixed_block(2, 1'(pick(S_BLOCK, 0, 1))));
    wait_outputs();
  endtask

  // ADST4 ROUNDING AT HALF STEPS
  // Random residuals seldom bring an ADST4 sum to within a unit of a half step, where
  // rs(v, 13) decides by its rounding alone (interface note, Transform). Each block here
  // brings one of the four ADST4 sums, of ADST or of FLIPADST, in the row pass or in the
  // column pass, to 4096 modulo 8192, the half step, which rounds up; in the column pass
  // also to 4095 and 4097 (row pass sums are multiples of 4). Every lane takes the block's
  // type, so the winner's cost in the record, its levels and its coefficients all follow
  // the rounded output.

  // ADST4's sums before their rounding, in the order of its outputs
  function automatic void adst4_sums(vec8_t u, output longint p [4]);
    longint p0 = S1 * u[0] + S2 * u[1] + S4 * u[3];
    longint p2 = S4 * u[0] - S1 * u[1] + S2 * u[3];
    longint p3 = S3 * u[2];
    p[0] = p0 + p3;
    p[1] = S3 * (u[0] + u[1] - u[3]);
    p[2] = p2 - p3;
    p[3] = p2 - p0 + p3;
  endfunction

  // one row (column = 0) or column of a 4x4 array as a kernel's input, reversed for FLIPADST
  function automatic vec8_t line_input(longint a [16], bit column, int line, bit flip);
    vec8_t u = '{default: 0};
    for (int k = 0; k < 4; k++) begin
      int n = flip ? 3 - k : k;
      u[k] = column ? a[n * 4 + line] : a[line * 4 + n];
    end
    return u;
  endfunction

  // row r of the row pass of a 4x4 block, from its kernel inputs x = 4 * residual
  function automatic void row_pass_line(longint x [16], int kind, int r, ref longint rows [16]);
    vec8_t y = kernel(kind, 4, line_input(x, 0, r, 0));
    for (int c = 0; c < 4; c++) rows[r * 4 + c] = sat16(y[c]);
  endfunction

  // whether some line of the pass holds output j's sum at the residue modulo 8192
  function automatic bit sum_at(longint a [16], bit column, bit flip, int j, int residue);
    longint p [4];
    for (int line = 0; line < 4; line++) begin
      adst4_sums(line_input(a, column, line, flip), p);
      if (((p[j] % 8192) + 8192) % 8192 == residue) return 1;
    end
    return 0;
  endfunction

  int half_steps = 0;
  longint unsigned half_step_hash = 0;  // of the blocks sent, to compare simulators' stimulus

  // A random 4x4 block of small residuals, one of which is stepped outward from 0 through
  // the residual range until the sum is found; another block and position while it is not.
  task automatic send_half_step(bit column, int kind, int j, int residue);
    int adst_types [2][4] = '{'{2, 3, 8, 13}, '{1, 3, 7, 12}};  // horizontal, vertical
    int flip_types [2][4] = '{'{5, 6, 7, 15}, '{4, 6, 8, 14}};
    for (int attempt = 0; attempt < 100; attempt++) begin
      block_t b;
      longint x [16], rows [16];
      int t, at, k, plane, qidx, lambda;
      // one draw a statement, so that every simulator draws in the same order
      k = pick(S_TEST, 0, 3);
      t = (kind == K_ADST) ? adst_types[column][k] : flip_types[column][k];
      at = pick(S_TEST, 0, 15);
      plane = pick(S_BLOCK, 0, 1);
      qidx = pick_qidx(1);
      lambda = pick(S_BLOCK, 0, 16);
      b = make_block(S_BLOCK, 0, 1'(plane), qidx, lambda, {LANES{4'(t)}}, R_RANDOM, 48);
      for (int q = 0; q < 16; q++) x[q] = 4 * longint'($signed(b.res[q]));
      for (int r = 0; r < 4; r++) row_pass_line(x, horizontal_kernel(t), r, rows);
      for (int step = 0; step < 4096; step++) begin
        int v = (step % 2) ? -(step + 1) / 2 : step / 2;  // 0, -1, 1, -2, ..., -2048
        b.res[at] = 12'(v);
        x[at] = 4 * v;
        if (column) row_pass_line(x, horizontal_kernel(t), at / 4, rows);
        if (sum_at(column ? rows : x, column, kind == K_FLIPADST, j, residue)) begin
          for (int q = 0; q < 16; q++)
            half_step_hash = splitmix(half_step_hash ^ {22'(lambda), 8'(qidx), 1'(plane), 4'(t), 12'(q), b.res[q]});
          send(b);
          half_steps++;
          return;
        end
      end
    end
    fail($sformatf("no block found with ADST4 sum %0d at %0d modulo 8192 in the %s pass (%s)",
                   j, residue, column ? "column" : "row", (kind == K_ADST) ? "ADST" : "FLIPADST"));
  endtask

  task automatic test_half_steps();
    int kinds [2] = '{K_ADST, K_FLIPADST};
    int residues [3] = '{4096, 4095, 4097};
    readies(READY_RANDOM, READY_RANDOM, READY_RANDOM, 80);
    for (int column = 0; column < 2; column++)
      foreach (kinds[f])
        for (int j = 0; j < 4; j++)
          for (int m = 0; m < (column ? 3 : 1); m++)
            repeat (2) send_half_step(1'(column), kinds[f], j, residues[m]);
    wait_outputs();
    $display("half_steps: %0d blocks with an ADST4 sum at or next to a half step, stimulus hash %016h",
             half_steps, half_step_hash);
    if (half_steps != 64) fail($sformatf("%0d blocks at half steps sent, 64 planned", half_steps));
  endtask

  task automatic test_extremes();
    logic [LANES-1:0][3:0] t4 = lane_types(9, 0, 11, 5);
    logic [LANES-1:0][3:0] last_dct = {4'd0, {(LANES - 1){4'd9}}};
    for (int s = 0; s < 2; s++) begin
      // all zero: every lane ties at its skip cost
      send(make_block(S_BLOCK, s, 0, 0, 0, t4, R_ZERO, 0));
      send(make_block(S_BLOCK, s, 1, 255, 65535, random_types(S_BLOCK), R_ZERO, 0));
      // largest residuals
      foreach (av1_qidx[i]) if (av1_qidx[i] == 0 || av1_qidx[i] == 255) begin
        send(make_block(S_BLOCK, s, 0, av1_qidx[i], 0, random_types(S_BLOCK), R_FLAT, 2047));
        send(make_block(S_BLOCK, s, 0, av1_qidx[i], 65535, random_types(S_BLOCK), R_FLAT, -2048));
        send(make_block(S_BLOCK, s, 1, av1_qidx[i], 0, random_types(S_BLOCK), R_CHECKER, 2047));
        send(make_block(S_BLOCK, s, 1, av1_qidx[i], 1, random_types(S_BLOCK), R_STRIPES, 2047));
        send(make_block(S_BLOCK, s, 0, av1_qidx[i], 65535, random_types(S_BLOCK), R_EXTREME, 2047));
      end
      // levels far above 15, clamps of x, q and the coefficient
      for (int l = 0; l < 4; l++) begin
        int lambda = pick(S_BLOCK, 0, 2);
        send(make_block(S_BLOCK, s, 0, Q_UNIT, lambda, random_types(S_BLOCK), R_EXTREME, 2047));
        send(make_block(S_BLOCK, s, 1, Q_HUGE, lambda, random_types(S_BLOCK), R_RANDOM, 2047));
        send(make_block(S_BLOCK, s, 0, Q_HUGE, 65535, random_types(S_BLOCK), R_FLAT, 2047));
      end
      // EOB of N*N
      repeat (3) send(make_block(S_BLOCK, s, 0, 0, 0, random_types(S_BLOCK), R_RANDOM, 2047));
    end

    // flat 6s with steps of 100: IDTX leads, DCT_DCT must win on its cost
    for (int l = 0; l < 4; l++) begin
      int lambdas [4] = '{0, 1, 4, 16};
      send(make_block(S_BLOCK, 1, 0, Q_STEP100, lambdas[l], lane_types(9, 0, 10, 11), R_FLAT, 6));
      send(make_block(S_BLOCK, 1, 1, Q_STEP100, lambdas[l], last_dct, R_FLAT, 6));
    end
    wait_outputs();

    // the largest rates and costs, written to plane 1 while nothing is in flight
    u_host.write(KIND_CONFIG, 8'h29, 16'hFFFF);
    for (int g = 0; g < 14; g++) u_host.write(KIND_CONFIG, 14 + g, 16'hFFFF - 16'(g));
    for (int c = 0; c < 4; c++) u_host.write(KIND_CONFIG, 8'h24 + c, (c % 2) ? 16'hFFFF : 16'h0);
    for (int s = 0; s < 2; s++)
      for (int c = 0; c <= 40; c++) u_host.write(KIND_RATE, {s[0], 1'b1, 6'(c)}, {16'hFFFF, 16'hFFF0, 16'h8000, 16'(c)});
    u_host.collect();
    for (int s = 0; s < 2; s++) begin
      send(make_block(S_BLOCK, s, 1, 0, 65535, random_types(S_BLOCK), R_EXTREME, 2047));
      send(make_block(S_BLOCK, s, 1, Q_UNIT, 65535, random_types(S_BLOCK), R_EXTREME, 2047));
      send(make_block(S_BLOCK, s, 1, Q_UNIT, 65535, random_types(S_BLOCK), R_RANDOM, 2047));
      send(make_block(S_BLOCK, s, 1, Q_HUGE, 0, random_types(S_BLOCK), R_CHECKER, 2047));
      send(make_block(S_BLOCK, s, 1, Q_UNIT, 3, random_types(S_BLOCK), R_STRIPES, 2047));
      send(make_block(S_BLOCK, s, 1, 0, 65535, {LANES{4'd15}}, R_ZERO, 0));
    end
    wait_outputs();
  endtask

  task automatic test_backpressure();
    gap_pct = 15;
    readies(READY_ALWAYS, READY_RANDOM, READY_ALWAYS, 50);
    stream_mixed(8, 2, 0);
    readies(READY_ALWAYS, READY_ALWAYS, READY_RANDOM, 30);
    stream_mixed(8, 2, 1);
    readies(READY_RANDOM, READY_ALWAYS, READY_ALWAYS, 20);
    stream_mixed(8, 2, 0);
    readies(READY_BURSTY, READY_BURSTY, READY_BURSTY, 50);
    stream_mixed(10, 2, 1);
    readies(READY_RANDOM, READY_RANDOM, READY_RANDOM, 60);
    stream_mixed(10, 2, 0);
    wait_outputs();

    // 4x4 blocks behind a dense 8x8 block while the outputs are held
    gap_pct = 0;
    for (int round = 0; round < 3; round++) begin
      readies(round == 2 ? READY_LOW : READY_RANDOM, READY_LOW, READY_LOW, 30);
      fork
        begin
          send(dense_block(1, 0, random_types(S_BLOCK)));
          repeat (8) send(mixed_block(0, 1'(round)));
        end
        begin
          repeat (150 + 100 * round) @(posedge clk);
          readies(READY_RANDOM, round == 1 ? READY_ALWAYS : READY_RANDOM, READY_RANDOM, 40);
        end
      join
      wait_outputs();
    end

    // one port held while the other runs
    readies(READY_ALWAYS, READY_ALWAYS, READY_LOW);
    fork
      stream_mixed(4, 1, 0);
      begin
        repeat (300) @(posedge clk);
        readies(READY_ALWAYS, READY_LOW, READY_ALWAYS);
        repeat (300) @(posedge clk);
        readies(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS);
      end
    join
    wait_outputs();
  endtask

  bit stream_stop = 0;

  task automatic stream_until_stop(bit plane);
    while (!stream_stop) send(mixed_block(2, plane));
  endtask

  task automatic test_reset_core();
    real offsets [6] = '{0.05, 0.2, 0.35, 0.5, 0.65, 0.8};
    gap_pct = 5;
    readies(READY_RANDOM, READY_RANDOM, READY_RANDOM, 85);
    fork
      stream_until_stop(0);
      begin
        // minimum length, at points within the cycle while a beat is offered
        foreach (offsets[i]) begin
          repeat (pick(S_TEST, 60, 400)) @(posedge clk);
          while (res_valid !== 1'b1) @(posedge clk);
          core_reset(8, offsets[i]);
          if (i % 2) u_host.write(KIND_CONFIG, 8'h11, 64'(config_value(8'h11, S_RING)));
        end

        // while outputs are part sent
        repeat (3) begin
          wait (lvl_valid === 1'b1 && expect_lvl.size() > 0);
          repeat (pick(S_TEST, 1, 6)) @(posedge clk);
          core_reset(8, 0.3);
          repeat (pick(S_TEST, 100, 300)) @(posedge clk);
        end

        // ring operations taken during a long core reset wait for its end
        repeat (200) @(posedge clk);
        fork
          core_reset(450, 0.45);
          begin
            repeat (30) @(posedge clk);
            u_host.write(KIND_CONFIG, 8'h0F, 16'h1234);
            u_host.read(KIND_CONFIG, 8'h0F);
            u_host.write(KIND_RATE, {2'b11, 6'd7}, 64'h0FED_0CBA_0987_0654);
            u_host.write(KIND_STEP, 8'd99, step_word(77, 88));
          end
        join
        u_host.collect();
        u_host.read(KIND_RATE, {2'b11, 6'd7});
        u_host.read(KIND_STEP, 99);
        u_host.read(KIND_CONFIG, 8'h0F);
        u_host.collect();

        // reset at the very end of a block and right after another
        repeat (2) begin
          repeat (pick(S_TEST, 50, 200)) @(posedge clk);
          core_reset(8, 0.6);
          repeat (12) @(posedge clk);
          core_reset(9, 0.15);
        end
        read_back_config();
        repeat (300) @(posedge clk);
        stream_stop = 1;
      end
    join
    wait_outputs();
  endtask

  task automatic test_reset_ring();
    gap_pct = 10;
    fork
      stream_until_stop(0);
      begin
        rewrite_plane(1, 6);
        repeat (5) begin
          // between frames
          rewrite_plane(1, 3);
          ring_reset(4);
          rewrite_plane(1, 3);
          read_back_some(2);

          // in the middle of a frame, and a frame right after the release
          fork
            rewrite_plane(1, 2);
            begin
              wait (ring_in_valid === 1'b1);
              repeat (pick(S_TEST, 1, 3)) @(posedge ring_clk);
              ring_reset(4);
            end
          join
          u_host.write(KIND_CONFIG, 8'h10, 64'(pick(S_RING, 0, 65535)));
          read_back_some(2);
        end

        // a read held in the node long before the reset is cleared by it
        u_host.read(KIND_CONFIG, 8'h30);
        u_host.idle(30);
        ring_reset(4);
        u_host.idle(6);
        u_host.collect();
        read_back_some(4);
        read_back_config();
        stream_stop = 1;
      end
    join
    wait_outputs();
  endtask

  task automatic test_reset_both();
    gap_pct = 0;
    readies(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS);
    load_tables();
    read_back_some(8);
    fork
      stream_until_stop(0);
      begin
        rewrite_plane(1, 4);
        repeat (2) begin
          fork
            rewrite_plane(1, 3);
            begin
              repeat (pick(S_TEST, 50, 300)) @(posedge clk);
              #(0.3 * period_ns);
              rst_n = 1'b0;
              ring_rst_n = 1'b0;
              #(4 * ring_period_ns);
              ring_rst_n = 1'b1;
              #(0.3);
              rst_n = 1'b1;
            end
          join
          read_back_some(4);
        end
        repeat (300) @(posedge clk);
        stream_stop = 1;
      end
    join
    wait_outputs();
  endtask

  // no resets at first: start state unknown, nothing judged until both resets act
  task automatic reset_both_start();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    readies(READY_RANDOM, READY_RANDOM, READY_RANDOM, 50);
    input_noise = 1;
    fork
      repeat (300) @(posedge clk);
      repeat (6) begin
        int id;
        int hop = pick(S_RING, 0, 1);
        int kind = pick(S_RING, 0, 3);
        int addr = pick(S_RING, 0, 255);
        u_host.submit(make_frame(hop, 1, kind, addr, rand64(S_RING)), id);
        u_host.idle(8);
      end
    join
    input_noise = 0;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(4 * ring_period_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    u_host.start_checking();
  endtask

  task automatic test_ring();
    frame_t fs [$];
    int odd_addr [8] = '{8'h1C, 8'h1F, 8'h2A, 8'h2F, 8'h30, 8'h31, 8'h7F, 8'hFF};

    // everything back, each read collected by the next
    for (int a = 0; a < 64; a++) u_host.read(KIND_CONFIG, a);
    for (int a = 0; a < 256; a += 17) u_host.read(KIND_CONFIG, a);
    for (int i = 0; i < 64; i++) u_host.read(KIND_SCAN, i);
    for (int a = 0; a < 256; a++) if (context_used(a % 64)) u_host.read(KIND_RATE, a);
    foreach (av1_qidx[i]) u_host.read(KIND_STEP, av1_qidx[i]);
    u_host.collect();

    // read-only and unmapped registers
    foreach (odd_addr[i]) begin
      u_host.write(KIND_CONFIG, odd_addr[i], 64'hFFFF_FFFF_FFFF_A5A5);
      u_host.read(KIND_CONFIG, odd_addr[i]);
      u_host.read(KIND_CONFIG, 8'h30);
    end
    u_host.collect();

    // read after write of one register
    for (int k = 0; k < 6; k++) begin
      u_host.write(KIND_CONFIG, 8'h29, 64'(16'h0101 * (k + 1)));
      u_host.read(KIND_CONFIG, 8'h29);
      u_host.write(KIND_RATE, 8'hFF, rate_word(S_RING));
      u_host.read(KIND_RATE, 8'hFF);
    end
    u_host.collect();

    // frames for other nodes, interleaved
    for (int hop = 1; hop < 16; hop++) begin
      u_host.pass_by(hop);
      u_host.read(KIND_CONFIG, hop);
    end
    u_host.collect();

    // below the minimum spacing: some come back not done and are repeated
    for (int spacing = 1; spacing < 8; spacing++) begin
      fs.delete();
      for (int k = 0; k < 6; k++) begin
        int a = rate_address(0, 1) % 64;
        case (k % 3)
          0: fs.push_back(make_frame(0, 1, KIND_RATE, 8'h40 + a, rate_word(S_RING)));
          1: fs.push_back(make_frame(0, 0, KIND_RATE, 8'h40 + a, '0));
          default: fs.push_back(make_frame(0, 1, KIND_CONFIG, 8'h29, 64'(spacing)));
        endcase
      end
      fs.push_back(make_frame(0, 0, KIND_CONFIG, 8'h29, '0));
      fs.push_back(make_frame(0, 1, KIND_SCAN, 8'(40 + spacing), 64'(scan_word(40 + spacing, S_RING))));
      fs.push_back(make_frame(0, 0, KIND_SCAN, 8'(40 + spacing), '0));
      u_host.burst(fs, spacing);
      u_host.collect();
    end
    read_back_some(6);

    // a long core reset fills the holding FIFO, so frames come back not done until it ends
    fork
      core_reset(400, 0.5);
      begin
        repeat (20) @(posedge clk);
        fs.delete();
        for (int k = 0; k < 6; k++) fs.push_back(make_frame(0, 1, KIND_CONFIG, 14 + k, 64'(config_value(14 + k, S_RING))));
        fs.push_back(make_frame(0, 0, KIND_CONFIG, 14, '0));
        fs.push_back(make_frame(0, 1, KIND_RATE, rate_address(1, 1), rate_word(S_RING)));
        u_host.burst(fs, 3);
      end
    join
    for (int k = 0; k < 6; k++) u_host.read(KIND_CONFIG, 14 + k);
    u_host.collect();

    // blocks on the tables as left
    stream_mixed(6, 2, 0);
    wait_outputs();
  endtask

  task automatic test_stalls();
    readies(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS);
    for (int phase = 0; phase < 2; phase++) begin
      stream_stop = 0;
      fork
        begin
          repeat (14) send(dense_block(1, phase[0], random_types(S_BLOCK)));
          repeat (6) send(mixed_block(2, phase[0]));
          stream_stop = 1;
        end
        while (!stream_stop) begin
          int a = rate_address(pick(S_RING, 0, 1), !phase[0]);
          u_host.write(KIND_RATE, a, rate_word(S_RING));
          if (chance(S_RING, 30)) u_host.read(KIND_RATE, rate_address(pick(S_RING, 0, 1), phase));
          if (chance(S_RING, 10)) begin
            int q = pick(S_RING, 230, 250);
            int dc = pick(S_RING, 4, 900);
            u_host.write(KIND_STEP, q, step_word(dc, pick(S_RING, 4, 900)));
          end
        end
      join
      u_host.collect();
      wait_outputs();
    end
  endtask

  task automatic test_mixed();
    gap_pct = 10;
    readies(READY_BURSTY, READY_RANDOM, READY_BURSTY, 70);
    fork
      begin
        stream_mixed(40, 2, 0);
        stream_stop = 1;
      end
      while (!stream_stop) rewrite_plane(1, 1);
    join
    wait_outputs();
  endtask

  // SCAN ORDER

  task automatic write_scan_table(int order8 [$], int order4 [$]);
    for (int i = 0; i < 64; i++)
      u_host.write(KIND_SCAN, i, 64'(table_word(order8[i], (i < 16) ? order4[i] : -1, S_RING)));
  endtask

  // Tables whose context neighbours come earlier in the scan, where they count as 0.
  // Each block is sent after a zero block and after a checkerboard of IDTX in every
  // lane, whose levels are all 3 or more; the first four of a table follow blocks
  // of their own size, the last four blocks of the other size.
  task automatic test_scan_order();
    int order8 [$], order4 [$];
    int amps [3] = '{2047, 900, 200};
    logic [LANES-1:0][3:0] types = lane_types(0, 1, 2, 3);
    readies(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS);
    gap_pct = 0;
    for (int round = 0; round < 3; round++) begin
      // DC, then reverse raster; then random orders
      if (round == 0) begin
        order8 = '{0};
        order4 = '{0};
        for (int i = 1; i < 64; i++) order8.push_back(64 - i);
        for (int i = 1; i < 16; i++) order4.push_back(16 - i);
      end else begin
        shuffle(order8, 64, S_TEST);
        shuffle(order4, 16, S_TEST);
      end
      wait_outputs();
      write_scan_table(order8, order4);

      for (int k = 0; k < 8; k++) begin
        bit size = k % 2;
        bit lead = (k < 4) ? size : !size;
        block_t x = make_block(S_BLOCK, size, 0, pick_qidx(0), pick(S_BLOCK, 17, 5000), types,
                               R_RANDOM, amps[pick(S_BLOCK, 0, 2)]);
        send(make_block(S_BLOCK, lead, 0, x.qidx, x.lambda, types, R_ZERO, 0));
        send(x);
        send(make_block(S_BLOCK, lead, 0, 0, 0, {LANES{4'd9}}, R_CHECKER, 2047));
        send(x);
      end
    end
    wait_outputs();
    column_first_latency();

    // the default table again
    for (int i = 0; i < 64; i++) u_host.write(KIND_SCAN, i, 64'(scan_word(i, S_RING)));
  endtask

  // column 0 at the highest indices, row 0 first, the rest in reverse raster order
  function automatic void column_first(int n, ref int order [$]);
    bit taken [64] = '{default: 0};
    int i = n * n - 1;
    order.delete();
    repeat (n * n) order.push_back(0);
    for (int r = 0; r < n; r++) begin
      order[i--] = r * n;
      taken[r * n] = 1;
    end
    for (int p = n * n - 1; p >= 0; p--)
      if (!taken[p]) order[i--] = p;
  endfunction

  // The walk on this table waits at its first index for column 0, which the column
  // pass writes last. No ring access comes between the table's last write and the
  // last record, so no bank is taken from the lanes, and every record is judged.
  task automatic column_first_latency();
    int order8 [$], order4 [$];
    readies(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS);
    gap_pct = 0;
    column_first(8, order8);
    column_first(4, order4);
    write_scan_table(order8, order4);
    u_host.collect();
    idle_input(50);

    limit_start();
    for (int k = 0; k < 48; k++) begin
      send(dense_block(1, 1'(k / 24), class_types(S_BLOCK, 0)));
      if (k % 6 == 5) repeat (2) send(dense_block(0, 1'(k / 24), class_types(S_BLOCK, 0)));
    end
    wait_outputs();
    limit_verdict("scan_order", 0);
  endtask

  // LATENCY UNDER ADMISSION CONTROL

  task automatic limit_start();
    limit_on = 1;
    calm_from = cycle;
    limit_worst = 0;
    far_worst = 0;
    limit_judged = 0;
    limit_late = 0;
  endtask

  task automatic limit_verdict(string name, bit figure = 1);
    limit_on = 0;
    if (figure) $display("FIGURE latency_cycles_%s %0d", name, limit_worst);
    if (limit_judged == 0)
      fail($sformatf("%s: no record judged against the latency limit", name));
    else if (limit_late > 0)
      fail($sformatf("%s: %0d of %0d records later than %0d cycles after their block's last beat, the latest after %0d",
                     name, limit_late, limit_judged, LATENCY_LIMIT, limit_worst));
    else
      $display("%s: %0d records judged, the latest %0d cycles after its block's last beat", name, limit_judged, limit_worst);
  endtask

  function automatic logic [LANES-1:0][3:0] any_class_types();
    int cls = pick(S_BLOCK, 0, 3);
    return (cls == 3) ? random_types(S_BLOCK) : class_types(S_BLOCK, cls);
  endfunction

  task automatic hold_ready(int port, int mode);
    case (port)
      0: dec_mode = mode;
      1: lvl_mode = mode;
      default: coef_mode = mode;
    endcase
  endtask

  // 8x8 blocks at full rate, and now and then one output port held low. A block
  // that starts before the port is released may meet the stall itself and is not
  // judged; the margin covers the ready inputs' port registers.
  localparam int CALM_MARGIN = 8;

  task automatic test_admission_stall();
    int    hold_port [6] = '{0, 1, 2, 2, 1, 0};
    string port_name [3] = '{"dec_ready", "lvl_ready", "coef_ready"};
    readies(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS);
    gap_pct = 0;
    stream_stop = 0;
    limit_start();
    fork
      while (!stream_stop) send(dense_block(1, 0, any_class_types()));
      begin
        repeat (1400) @(posedge clk);
        foreach (hold_port[k]) begin
          int length = pick(S_TEST, 150, 600);
          calm_from = NEVER;
          hold_ready(hold_port[k], READY_LOW);
          repeat (length) @(posedge clk);
          hold_ready(hold_port[k], READY_ALWAYS);
          calm_from = cycle + CALM_MARGIN;
          $display("admission_stall: %s low for %0d cycles up to cycle %0d", port_name[hold_port[k]], length, cycle);
          repeat (2600) @(posedge clk);
        end
        stream_stop = 1;
      end
    join
    wait_outputs();
    $display("admission_stall: blocks that started 600 cycles or more after a release came at most %0d cycles after their last beat",
             far_worst);
    limit_verdict("admission_stall");
  endtask

  // Beats offered with a chance of 15% to 90% a cycle, drawn for each block, and
  // held until taken; 8x8 blocks of the vertical class, mixed 8x8 and 4x4 blocks.
  task automatic test_admission_gaps();
    block_t blocks [$];
    int     offer [$];
    for (int k = 0; k < 80; k++) begin
      int kind = pick(S_TEST, 0, 9);
      if (kind < 2) blocks.push_back(dense_block(0, 0, random_types(S_BLOCK)));
      else if (kind < 6) blocks.push_back(dense_block(1, 0, class_types(S_BLOCK, 1)));
      else blocks.push_back(dense_block(1, 0, random_types(S_BLOCK)));
      offer.push_back(pick(S_TEST, 15, 90));
    end
    readies(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS);
    limit_start();
    foreach (blocks[k]) begin
      gap_pct = 100 - offer[k];
      send(blocks[k]);
    end
    wait_outputs();
    gap_pct = 0;
    limit_verdict("admission_gaps");
  endtask

  // From an idle engine: a 4x4 block, an 8x8 block of the vertical class right
  // behind it, and a 4x4 block offered 22 to 52 cycles after the 8x8 block's last beat.
  task automatic test_admission_follow();
    int     worst_offset = 0;
    longint worst = 0;
    readies(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS);
    gap_pct = 0;
    limit_start();
    for (int idle = 20; idle <= 50; idle++) begin
      int id;
      wait_outputs();
      idle_input(30);
      send(dense_block(0, 0, random_types(S_BLOCK)));
      send(dense_block(1, 0, class_types(S_BLOCK, 1)));
      idle_input(idle);
      id = block_id - 1;
      send(dense_block(0, 0, random_types(S_BLOCK)));
      wait_outputs();
      if (latency_of.exists(id) && latency_of[id] > worst) begin
        worst = latency_of[id];
        worst_offset = idle + 2;
      end
    end
    $display("admission_follow: the 8x8 record came %0d cycles after its last beat at the latest, with the next block offered %0d cycles after that beat",
             worst, worst_offset);
    limit_verdict("admission_follow");
  endtask

  // NESTED RESETS

  // step words that no block uses
  localparam int NESTED_QIDX = 8'h6B;

  task automatic write_taken(int addr, logic [63:0] data, string where, output bit done);
    int id;
    u_host.submit(make_frame(0, 1, KIND_STEP, addr, data), id);
    u_host.wait_back(id);
    done = u_host.done_of(id);
    if (!done) fail($sformatf("%s: write of step word %h, sent at full spacing, came back not done", where, 8'(addr)));
  endtask

  task automatic check_step(int addr, logic [63:0] want, string where);
    logic [15:0] status;
    logic [63:0] data;
    u_host.judge_results = 0;
    read_now(KIND_STEP, addr, status, data);
    u_host.judge_results = 1;
    if (status !== {1'b1, 5'b0, 2'(KIND_STEP), 8'(addr)})
      fail($sformatf("%s: read of step word %h returned status %h", where, 8'(addr), status));
    else if (data !== want)
      fail($sformatf("%s: step word %h holds %h, expected %h", where, 8'(addr), data, want));
    // node and model agree again
    u_host.write(KIND_STEP, addr, want);
  endtask

  // A ring reset inside a core reset, or over its release, comes more than 16 ring
  // cycles after writes that the node took; the writes wait for the core and must
  // all be performed. When both pins rise within one ring cycle, the held write is
  // lost instead, and the writes that follow must be performed.
  task automatic test_reset_nested();
    logic [63:0] word [4];
    string where;
    bit done, done2;
    readies(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS);
    gap_pct = 0;
    for (int variant = 0; variant < 4; variant++) begin
      int a = NESTED_QIDX, b = NESTED_QIDX + 1;
      case (variant)
        0: where = "ring reset inside a core reset";
        1: where = "ring reset over the core reset's release";
        2: where = "ring reset inside a core reset, two writes held";
        default: where = "ring reset inside a core reset, a write before and a write after it";
      endcase
      foreach (word[k]) word[k] = rand64(S_TEST);
      u_host.write(KIND_STEP, a, word[0]);
      u_host.write(KIND_STEP, b, word[1]);
      u_host.collect();
      wait_outputs();
      idle_input(20);
      u_host.idle(10);
      done = 1;
      done2 = 1;

      fork
        core_reset((variant == 1) ? 600 : 1500, 0.3);
        begin
          repeat (100) @(posedge clk);
          if (variant == 2) begin
            int id_a, id_b;
            u_host.submit(make_frame(0, 1, KIND_STEP, a, word[2]), id_a);
            u_host.submit(make_frame(0, 1, KIND_STEP, b, word[3]), id_b);
            u_host.wait_back(id_a);
            u_host.wait_back(id_b);
            done = u_host.done_of(id_a);
            done2 = u_host.done_of(id_b);
            if (!done || !done2) fail($sformatf("%s: writes at full spacing came back done %b %b", where, done, done2));
          end else begin
            write_taken(a, word[2], where, done);
          end
          repeat (29) @(posedge ring_clk);
          ring_reset((variant == 1) ? 40 : 5);
          if (variant == 3) begin
            int id;
            u_host.idle(10);
            deliver(make_frame(0, 1, KIND_STEP, b, word[3]), id);
          end
        end
      join
      repeat (600) @(posedge clk);

      if (done) check_step(a, word[2], where);
      if (variant >= 2 && done2) check_step(b, word[3], where);
    end
    for (int writes = 0; writes < 2; writes++) release_together(writes);
    stream_mixed(4, 2, 0);
    wait_outputs();
  endtask

  // The ring reset alone sets both FIFO pointers to entry 0, and the writes
  // performed before the core reset choose the entry of the held write. With
  // none, a write taken between the two releases goes to entry 1 while the
  // held write in entry 0 is dropped, so the head must move past entry 0.
  task automatic release_together(int writes_before);
    logic [63:0] word [4];
    string where;
    bit done;
    int id;
    int a = NESTED_QIDX, b = NESTED_QIDX + 1;
    where = $sformatf("pins released within a ring cycle, held write after %0d writes", writes_before);
    foreach (word[k]) word[k] = rand64(S_TEST);
    u_host.write(KIND_STEP, a, word[0]);
    u_host.write(KIND_STEP, b, word[1]);
    u_host.collect();
    u_host.idle(20);
    ring_reset(5);
    u_host.idle(10);
    repeat (writes_before) write_taken(b, word[1], where, done);
    u_host.idle(10);

    // held write
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    repeat (100) @(posedge clk);
    write_taken(a, word[2], where, done);
    repeat (29) @(posedge ring_clk);

    // ring reset inside the core reset, then ring_rst_n and rst_n 9.8 ns apart
    @(posedge ring_clk);
    #(2.9);
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #(0.5);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    #(0.3);
    rst_n = 1'b1;

    // header at the third ring edge, the first that the ring reset leaves free
    @(posedge ring_clk);
    #(0.1);
    u_host.submit(make_frame(0, 1, KIND_STEP, b, word[3]), id);
    u_host.wait_back(id);
    if (!u_host.done_of(id)) begin
      fail($sformatf("%s: write at the third ring edge after ring_rst_n rose came back not done", where));
      u_host.write(KIND_STEP, b, word[3]);
    end
    repeat (600) @(posedge clk);

    // the write taken between the releases is read back before any other operation
    check_step(b, word[3], where);
    check_step(a, word[0], {where, ", held write lost"});
    write_taken(b, word[1], where, done);
    check_step(b, word[1], {where, ", next write"});
  endtask

  // RING RESET AFTER A CORE RESET

  localparam int RELEASE_FROM = -3;          // ring cycles from the rise of rst_n to the fall of ring_rst_n
  localparam int RELEASE_TO = 12;
  localparam int RELEASE_CORE_CYCLES = 44;   // ring cycles, 440 clk cycles
  localparam int RELEASE_RING_CYCLES = 8;

  int release_points = 0;
  int release_failed = 0;

  // Two writes wait through a long core reset, the first issued to the core and
  // the second in the other FIFO entry. Both were taken at least 24 ring cycles
  // before the ring reset, and the pins rise at least 5 ring cycles apart, so
  // both writes must be performed.
  task automatic release_offset(int delay, real phase, inout logic [63:0] word [2]);
    string where;
    int addr [2] = '{NESTED_QIDX, NESTED_QIDX + 1};
    int id [2];
    int id_read;
    bit done [2];
    logic [63:0] written [2];
    logic [4:0][15:0] got [2];
    int errors_before = errors;
    written[0] = table_value(KIND_STEP, word[0], word[1]);
    written[1] = table_value(KIND_STEP, word[1], written[0]);
    where = $sformatf("D = %s%0d (ring_rst_n falls D ring cycles after rst_n rises, pin edges at %0.1f of the ring cycle)",
                      (delay > 0) ? "+" : "", delay, phase);
    u_host.idle(10);

    @(posedge ring_clk);
    #(phase * ring_period_ns);
    rst_n = 1'b0;
    fork
      begin
        #(RELEASE_CORE_CYCLES * ring_period_ns);
        rst_n = 1'b1;
      end
      begin
        #((RELEASE_CORE_CYCLES + delay) * ring_period_ns);
        ring_rst_n = 1'b0;
        #(RELEASE_RING_CYCLES * ring_period_ns);
        ring_rst_n = 1'b1;
      end

      // the host keeps 8 ring cycles between the two headers
      begin
        u_host.idle(4);
        foreach (id[k]) u_host.submit(make_frame(0, 1, KIND_STEP, addr[k], written[k]), id[k]);
        foreach (id[k]) begin
          u_host.wait_back(id[k]);
          done[k] = u_host.done_of(id[k]);
        end
        if (!done[0] || !done[1])
          fail($sformatf("%s: writes of step words %h and %h in the core reset came back done %b %b",
                         where, 8'(addr[0]), 8'(addr[1]), done[0], done[1]));
      end
    join

    // The node performs operations in the order taken, so the reads may follow
    // the kept writes closely. Each read's result returns with the next frame.
    repeat (100) @(posedge clk);
    u_host.judge_results = 0;
    foreach (addr[k]) deliver(make_frame(0, 0, KIND_STEP, addr[k], '0), id[k]);
    deliver(make_frame(0, 0, KIND_CONFIG, 8'h30, '0), id_read);
    u_host.idle(7);
    got[0] = u_host.payload_of(id[1]);
    got[1] = u_host.payload_of(id_read);
    u_host.judge_results = 1;

    foreach (addr[k]) begin
      logic [63:0] want = done[k] ? written[k] : word[k];
      if (got[k][0] !== {1'b1, 5'b0, 2'(KIND_STEP), 8'(addr[k])}) begin
        fail($sformatf("%s: read of step word %h returned status %h", where, 8'(addr[k]), got[k][0]));
      end else if (got[k][4:1] !== want) begin
        fail($sformatf("%s: step word %h holds %h, written %h", where, 8'(addr[k]), got[k][4:1], want));
        u_host.write(KIND_STEP, addr[k], want);
        u_host.idle(10);
      end
      word[k] = want;
    end
    release_points++;
    if (errors > errors_before) release_failed++;
  endtask

  task automatic test_reset_release();
    logic [63:0] word [2];
    readies(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS);
    gap_pct = 0;
    wait_outputs();
    idle_input(20);
    word[0] = table_value(KIND_STEP, '0, '0);
    word[1] = table_value(KIND_STEP, '0, word[0]);
    u_host.write(KIND_STEP, NESTED_QIDX, word[0]);
    u_host.write(KIND_STEP, NESTED_QIDX + 1, word[1]);

    // pin edges at 0.3 of the ring cycle for even D, at 0.7 for odd D
    for (int delay = RELEASE_FROM; delay <= RELEASE_TO; delay++)
      release_offset(delay, (delay % 2 == 0) ? 0.3 : 0.7, word);
    $display("reset_release: %0d points, D from %0d to +%0d ring cycles, %0d failed",
             release_points, RELEASE_FROM, RELEASE_TO, release_failed);
    stream_mixed(4, 2, 0);
    wait_outputs();
  endtask

  // READS AFTER A CORE RESET

  localparam int READS_CORE_CYCLES = 81;     // ring cycles of rst_n low
  localparam int READS_FIRST_TO = 12;        // first read frame 0 to 12 ring cycles after the rise
  localparam int READS_FRAMES = 6;
  localparam int READS_SETTLE = 12;          // ring cycles after the rise; interface note, Resets
  localparam int READS_QIDX = NESTED_QIDX + 2;

  int reads_points = 0;
  int reads_failed = 0;
  int reads_empty = 0;                       // read frames without a result before the settling point
  int reads_latest_empty = -1;               // ring cycles after the rise of the latest of them

  // A write and a read of one step word are taken 6 and 14 ring cycles into a
  // core reset of 81 ring cycles, optionally with a ring reset inside it. Read
  // frames then follow at a fixed spacing of 8 or 9 ring cycles, the first of
  // them FIRST ring cycles after rst_n rises (its header sampled at the
  // FIRST+1th ring edge after the rise). Each read frame that comes back done
  // must carry the result of the read taken before it; one whose header comes
  // READS_SETTLE or more ring cycles after the rise must come back done and
  // must not carry an empty result.
  task automatic reads_after_reset(int first, int spacing, bit ring_too);
    string where;
    real phase = (first % 2 == 0) ? 0.3 : 0.7;
    int id_w, id_r;
    int ids [READS_FRAMES];
    frame_t fr [READS_FRAMES];
    longint rise_k;
    logic [1:0] prev_kind;
    logic [7:0] prev_addr;
    logic [63:0] prev_data;
    logic [63:0] word;
    int errors_before = errors;

    where = $sformatf("first read %0d ring cycles after rst_n rises, spacing %0d%s", first, spacing,
                      ring_too ? ", ring reset inside the core reset" : "");
    word = table_value(KIND_STEP, host_tables.read(KIND_STEP, READS_QIDX), '0);
    foreach (fr[j]) begin
      int kind = pick(S_RING, 0, 3);
      int addr;
      case (kind)
        KIND_CONFIG: addr = pick(S_RING, 0, 8'h30);
        KIND_SCAN:   addr = pick(S_RING, 0, 63);
        KIND_RATE: begin
          int plane = pick(S_RING, 0, 1);
          int size = pick(S_RING, 0, 1);
          addr = rate_address(size, plane);
        end
        default:     addr = av1_qidx[pick(S_RING, 0, av1_qidx.size() - 1)];
      endcase
      fr[j] = make_frame(0, 0, kind, addr, '0);
    end

    u_host.idle(10);
    u_host.judge_results = 0;
    @(posedge ring_clk);                       // ring edge 0
    rise_k = u_host.strobe_k + 1 + READS_CORE_CYCLES;   // the host's number of ring edge 81
    #(phase * ring_period_ns);
    rst_n = 1'b0;
    fork
      begin
        #(READS_CORE_CYCLES * ring_period_ns);
        rst_n = 1'b1;
      end
      begin
        if (ring_too) begin
          #(32 * ring_period_ns);
          ring_rst_n = 1'b0;
          #(5 * ring_period_ns);
          ring_rst_n = 1'b1;
        end
      end
      begin
        repeat (5) @(posedge ring_clk);
        u_host.submit(make_frame(0, 1, KIND_STEP, READS_QIDX, word), id_w);
        repeat (8) @(posedge ring_clk);
        u_host.submit(make_frame(0, 0, KIND_STEP, READS_QIDX, '0), id_r);
        repeat (READS_CORE_CYCLES - 13 + first) @(posedge ring_clk);
        u_host.gap = spacing;
        foreach (fr[j]) u_host.submit(fr[j], ids[j]);
        u_host.wait_back(id_w);
        u_host.wait_back(id_r);
        foreach (ids[j]) u_host.wait_back(ids[j]);
        u_host.gap = 8;
      end
    join
    u_host.idle(7);
    u_host.judge_results = 1;

    if (!u_host.done_of(id_w) || !u_host.done_of(id_r))
      fail($sformatf("%s: write and read of step word %h in the core reset came back done %b %b", where,
                     8'(READS_QIDX), u_host.done_of(id_w), u_host.done_of(id_r)));
    prev_kind = KIND_STEP;
    prev_addr = READS_QIDX;
    prev_data = word;
    foreach (ids[j]) begin
      longint at = u_host.k_in_of(ids[j]) - rise_k;
      logic [4:0][15:0] got = u_host.payload_of(ids[j]);
      if (j == 0 && at != first) fail($sformatf("%s: first read frame sent %0d ring cycles after the rise", where, at));
      if (!u_host.done_of(ids[j])) begin
        if (at >= READS_SETTLE)
          fail($sformatf("%s: read frame %0d ring cycles after the rise came back not done", where, at));
        continue;
      end
      if (got[0][15] === 1'b1) begin
        if (got[0] !== {1'b1, 5'b0, prev_kind, prev_addr} || got[4:1] !== prev_data)
          fail($sformatf("%s: read frame %0d ring cycles after the rise carried status %h data %h, expected the read of kind %0d addr %h: %h",
                         where, at, got[0], got[4:1], prev_kind, prev_addr, prev_data));
      end else if (got !== '0) begin
        fail($sformatf("%s: read frame %0d ring cycles after the rise carried status %h data %h", where, at, got[0], got[4:1]));
      end else if (at >= READS_SETTLE) begin
        fail($sformatf("%s: read frame %0d ring cycles after the rise carried no valid result; the read of kind %0d addr %h was taken before it",
                       where, at, prev_kind, prev_addr));
      end else begin
        reads_empty++;
        if (at > reads_latest_empty) reads_latest_empty = int'(at);
      end
      prev_kind = fr[j].kind;
      prev_addr = fr[j].addr;
      prev_data = host_tables.read(fr[j].kind, fr[j].addr);
    end
    reads_points++;
    if (errors > errors_before) reads_failed++;
  endtask

  task automatic test_reset_reads();
    readies(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS);
    gap_pct = 0;
    wait_outputs();
    idle_input(20);
    for (int ring_too = 0; ring_too < 2; ring_too++)
      for (int spacing = 8; spacing <= 9; spacing++)
        for (int first = 0; first <= READS_FIRST_TO; first++)
          reads_after_reset(first, spacing, ring_too[0]);
    $display("reset_reads: %0d points, first read 0 to %0d ring cycles after the rise at spacings 8 and 9, %0d failed; %0d empty results before %0d ring cycles, the latest at %0d",
             reads_points, READS_FIRST_TO, reads_failed, reads_empty, READS_SETTLE, reads_latest_empty);
    stream_mixed(4, 2, 0);
    wait_outputs();
  endtask

  // CROSSING UNDER RESET

  localparam int SWEEP_CYCLES = 270;         // clk cycles from three ring edges before the write's header
  localparam int RESET_CORE = 0, RESET_RING = 1, RESET_BOTH = 2;

  int sweep_from = 0;
  int sweep_to = SWEEP_CYCLES - 1;
  int sweep_offsets = 0;
  int writes_refused = 0, writes_kept = 0, writes_dropped = 0;
  int results_back = 0, results_cleared = 0;

  function automatic logic [63:0] table_value(int kind, logic [63:0] unlike0, logic [63:0] unlike1);
    logic [63:0] v;
    do begin
      v = rand64(S_TEST);
      if (kind == KIND_CONFIG) v = 64'(v[15:0]);
    end while (v == unlike0 || v == unlike1);
    return v;
  endfunction

  // repeated until the node takes it
  task automatic deliver(frame_t f, output int id);
    int tries = 0;
    do begin
      u_host.submit(f, id);
      u_host.wait_back(id);
      if (++tries > 40) begin
        fail($sformatf("kind %0d addr %h never taken", f.kind, f.addr));
        return;
      end
    end while (!u_host.done_of(id));
  endtask

  // a read and the read frame that carries its result back
  task automatic read_now(int kind, int addr, output logic [15:0] status, output logic [63:0] data);
    int id;
    logic [4:0][15:0] got;
    deliver(make_frame(0, 0, kind, addr, '0), id);
    deliver(make_frame(0, 0, KIND_CONFIG, 8'h30, '0), id);
    u_host.idle(7);
    got = u_host.payload_of(id);
    status = got[0];
    data = got[4:1];
  endtask

  task automatic pulse_reset(int which);
    if (which != RESET_RING) rst_n = 1'b0;
    if (which != RESET_CORE) ring_rst_n = 1'b0;
    if (which == RESET_CORE) begin
      repeat (8) @(posedge clk);
      #(0.4 * period_ns);
    end else begin
      #(4 * ring_period_ns);
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // A write, a read of the same entry and the read frame that returns its result
  // go to the node 8 ring cycles apart, and a reset of minimum length falls
  // offset clk cycles after the third ring edge before the write's header.
  // The earliest offsets let a ring reset act at the header itself.
  task automatic sweep_offset(int which, int kind, int addr, int offset, inout logic [63:0] held);
    string where;
    frame_t w, r, c;
    int id_w, id_r, id_c, id;
    logic [63:0] d1 = table_value(kind, held, held);
    logic [63:0] next = table_value(kind, held, d1);
    logic [63:0] want;
    logic [15:0] status, status_after;
    logic [63:0] data, after;
    real start, header_w, header_c, fall = 0.0, sent_w = 0.0;
    bit done_w, done_r, may_drop;

    w = make_frame(0, 1, kind, addr, d1);
    r = make_frame(0, 0, kind, addr, '0);
    c = make_frame(0, 0, KIND_CONFIG, 8'h30, '0);
    u_host.idle(10);
    @(posedge ring_clk);
    #(0.2);
    start = $realtime;
    header_w = start - 0.2 + 3 * ring_period_ns;
    header_c = header_w + 16 * ring_period_ns;
    u_host.judge_results = 0;
    fork
      begin
        repeat (2) @(posedge ring_clk);
        #(0.2);
        u_host.submit(w, id_w);
        u_host.submit(r, id_r);
        u_host.submit(c, id_c);
        @(posedge ring_in_valid);
        sent_w = $realtime;
      end
      begin
        repeat (offset) @(posedge clk);
        #(0.3 * period_ns);
        fall = $realtime;
        pulse_reset(which);
      end
    join
    u_host.wait_back(id_w);
    u_host.wait_back(id_r);
    u_host.wait_back(id_c);
    u_host.idle(7);
    u_host.forget_taken();

    where = $sformatf("%s reset at clk offset %0d (%0.1f ns after the write's header), kind %0d",
                      which == RESET_CORE ? "core" : which == RESET_RING ? "ring" : "both",
                      offset, fall - header_w, kind);
    if (sent_w - (header_w - ring_period_ns) > 1.5) fail($sformatf("%s: write sent late, at %0.1f ns", where, sent_w));
    done_w = u_host.done_of(id_w);
    done_r = u_host.done_of(id_r);
    status = u_host.payload_of(id_c)[0];
    data = u_host.payload_of(id_c)[4:1];
    read_now(kind, addr, status_after, after);
    u_host.judge_results = 1;

    // the entry after the reset
    may_drop = (which != RESET_CORE) && (fall - header_w <= 16.0 * ring_period_ns);
    if (status_after !== {1'b1, 5'b0, 2'(kind), 8'(addr)})
      fail($sformatf("%s: read after the reset returned status %h", where, status_after));
    else if (!done_w && after !== held)
      fail($sformatf("%s: write refused, yet the entry holds %h instead of %h", where, after, held));
    else if (done_w && !may_drop && after !== d1)
      fail($sformatf("%s: write taken, yet the entry holds %h instead of %h", where, after, d1));
    else if (done_w && after !== d1 && after !== held)
      fail($sformatf("%s: entry holds %h, neither the old %h nor the written %h", where, after, held, d1));

    if (!done_w) writes_refused++;
    else if (after === d1) writes_kept++;
    else writes_dropped++;
    if (status[15] === 1'b1 && status[9:0] === {2'(kind), 8'(addr)}) results_back++;
    if (status[15] !== 1'b1) results_cleared++;

    // the result that came back with the read frame after the read; a ring
    // reset may drop the write, and the read then returns the old value
    want = (may_drop || !done_w) ? after : d1;
    if (status[15] !== 1'b1) begin
      if (fall > header_c) fail($sformatf("%s: read result lost, status %h", where, status));
    end else if (status[9:0] === {2'(kind), 8'(addr)}) begin
      if (!done_r) fail($sformatf("%s: result of a refused read returned", where));
      else if (data !== want) fail($sformatf("%s: read returned %h, then %h after the reset", where, data, after));
    end else if (status[9:0] === {2'(KIND_CONFIG), 8'h30}) begin
      if (done_r) fail($sformatf("%s: read taken, but the previous result returned", where));
      if (data !== 64'(IDENTITY_WORD)) fail($sformatf("%s: previous result %h", where, data));
    end else begin
      fail($sformatf("%s: read status %h names another operation", where, status));
    end

    // the next write must win over any late repeat of this one
    host_tables.write(kind, addr, after);
    deliver(make_frame(0, 1, kind, addr, next), id);
    held = next;
    sweep_offsets++;
  endtask

  task automatic sweep(int which, int kind, int addr);
    int          id;
    logic [63:0] held = table_value(kind, '0, '0);
    logic [15:0] status;
    logic [63:0] data;
    gap_pct = 0;
    deliver(make_frame(0, 1, kind, addr, held), id);
    read_now(kind, addr, status, data);
    if (data !== held) fail($sformatf("entry holds %h before the sweep, written %h", data, held));
    for (int offset = sweep_from; offset <= sweep_to; offset++) begin
      sweep_offset(which, kind, addr, offset, held);
      if (errors > 0 || u_host.errors > 0) return;
    end
    read_now(kind, addr, status, data);
    if (data !== held) fail($sformatf("entry holds %h after the sweep, last written %h", data, held));
  endtask

  // FIRST CYCLE AFTER A RESET

  // The beat is offered before the first clk edge after rst_n rises.
  task automatic beat_after_reset();
    int edges = 0;
    @(posedge clk);
    #(0.05 * period_ns);
    rst_n = 1'b1;
    last_progress = cycle;
    send_queue.push_back(mixed_block(2, 0));
    do begin
      @(strobe);
      edges++;
    end while (!beat_accepted && edges < 8);
    if (edges <= 2) fail($sformatf("beat taken at edge %0d after rst_n rose, while the reset still acts", edges));
    else if (edges > 4) fail("beat offered in the first cycle after rst_n rose not taken within 4 cycles");
    wait_outputs();
  endtask

  // The header is driven after ring_rst_n rises and sampled at edge at_edge.
  task automatic frame_after_reset(bit with_core, int at_edge);
    int id;
    logic [63:0] d = table_value(KIND_CONFIG, 64'(host_tables.read(KIND_CONFIG, 8'h1A)), '0);
    logic [15:0] status;
    logic [63:0] data;
    frame_t f = make_frame(0, 1, KIND_CONFIG, 8'h1A, d);
    u_host.idle(10);
    @(posedge ring_clk);
    #(0.5);
    ring_rst_n = 1'b0;
    if (with_core) rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(0.5);
    ring_rst_n = 1'b1;
    fork
      if (with_core) beat_after_reset();
      else send(mixed_block(2, 0));
      begin
        repeat (at_edge - 1) @(posedge ring_clk);
        #(0.1);
        u_host.submit(f, id);
        u_host.wait_back(id);
        if (at_edge <= 2 && u_host.done_of(id))
          fail($sformatf("frame at ring edge %0d after ring_rst_n rose taken while the reset still acts", at_edge));
        if (at_edge > 2 && !u_host.done_of(id))
          fail($sformatf("frame at ring edge %0d after ring_rst_n rose not taken", at_edge));
        if (!u_host.done_of(id)) u_host.write(KIND_CONFIG, 8'h1A, d);
        u_host.idle(8);
        read_now(KIND_CONFIG, 8'h1A, status, data);
        if (data !== d) fail($sformatf("register 1A holds %h after the reset, written %h", data, d));
      end
    join
    wait_outputs();
  endtask

  task automatic test_crossing(int which);
    readies(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS);
    gap_pct = 0;
    sweep(which, KIND_RATE, {2'b11, 6'd15});
    sweep(which, KIND_CONFIG, 8'h1B);
    if (which == RESET_CORE) begin
      repeat (3) begin
        @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        beat_after_reset();
      end
    end else begin
      for (int at_edge = 1; at_edge <= 3; at_edge++) frame_after_reset(which == RESET_BOTH, at_edge);
    end
    $display("crossing: %0d reset offsets, clk cycles %0d to %0d; writes %0d refused, %0d kept, %0d dropped; read results %0d returned, %0d cleared",
             sweep_offsets, sweep_from, sweep_to, writes_refused, writes_kept, writes_dropped, results_back, results_cleared);
  endtask

  // MAIN

  // +test takes one test or several with commas between them, run in order
  string tests [$];

  function automatic void split_tests();
    int from = 0;
    for (int k = 0; k <= test.len(); k++)
      if (k == test.len() || test[k] == ",") begin
        tests.push_back(test.substr(from, k - 1));
        from = k + 1;
      end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_from=%d", sweep_from));
    void'($value$plusargs("sweep_to=%d", sweep_to));
    split_tests();
    if (tests[0] != "workload" && tests[0] != "latency") ring_period_ns = 10.013;
    seed_streams(seed);

    foreach (av1_steps[i]) av1_steps[i] = '0;
    $readmemh("tests/cases/av1_qstep_8bit.memh", av1_steps);
    foreach (av1_steps[i]) if (av1_steps[i][15:0] != 0) av1_qidx.push_back(av1_steps[i][39:32]);
    if (av1_qidx.size() < 10) begin
      $display("BENCH FAIL: quantizer steps not read from tests/cases");
      $error("no quantizer steps");
      $finish;
    end

    if (tests[0] == "reset_both") reset_both_start();
    else begin
      power_up();
      load_tables();
      read_back_some(8);
    end

    foreach (tests[i]) begin
      if (tests.size() > 1) $display("test %s from cycle %0d, %0d errors so far", tests[i], cycle, errors + u_host.errors);
      case (tests[i])
        "workload":     test_workload();
        "latency":      test_latency();
        "types":        test_types();
        "extremes":     test_extremes();
        "backpressure": test_backpressure();
        "reset_core":   test_reset_core();
        "reset_ring":   test_reset_ring();
        "reset_both":   test_reset_both();
        "ring":         test_ring();
        "stalls":       test_stalls();
        "mixed":        test_mixed();
        "crossing_core": test_crossing(RESET_CORE);
        "crossing_ring": test_crossing(RESET_RING);
        "crossing_both": test_crossing(RESET_BOTH);
        "scan_order":   test_scan_order();
        "admission_stall": test_admission_stall();
        "admission_gaps": test_admission_gaps();
        "admission_follow": test_admission_follow();
        "reset_nested": test_reset_nested();
        "reset_release": test_reset_release();
        "reset_reads":  test_reset_reads();
        "half_steps":   test_half_steps();
        default:        finish_fail({"unknown test ", tests[i]});
      endcase
    end

    // nothing further may come out
    idle_input(200);
    u_host.collect();
    u_host.drain();
    if (expect_dec.size() != 0 || expect_lvl.size() != 0 || expect_coef.size() != 0) fail("outputs missing at the end");
    if (records_seen == 0) fail("no decision records");
    if (!ended && errors == 0 && u_host.errors == 0) begin
      ended = 1;
      summary();
      $display("BENCH PASS");
      $finish(0);
    end else begin
      finish_fail("checks failed");
    end
  end

  // overall limit on simulated time
  initial begin
    #(3_000_000);
    finish_fail("simulation time limit");
  end

endmodule
