// Output stage: winner's levels, dequantization and the level and coefficient ports.
module rdoq_output
  import rdoq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // winner from the comparator
  input  logic                 win_valid,
  output logic                 win_take,
  input  logic [LANE_BITS-1:0] win_lane,
  input  logic                 win_slot,
  input  logic [6:0]           win_eob,
  input  logic [15:0]          win_eob_level,
  input  logic [31:0]          win_step,        // DC and AC steps
  input  logic                 win_size,

  // level word reads from the lanes
  output logic [LANES-1:0]     lvl_rd,
  output logic                 lvl_rd_slot,
  output logic [3:0]           lvl_rd_word,
  input  logic [LANES*64-1:0]  lvl_rdata,
  input  logic [LANES-1:0]     lvl_rvalid,
  output logic [2*LANES-1:0]   slot_release,     // lane i, level slot s at bit 2i+s

  // level port
  output logic                 lvl_valid,
  input  logic                 lvl_ready,
  output logic                 lvl_last,
  output logic [63:0]          lvl_data,

  // coefficient port
  output logic                 coef_valid,
  input  logic                 coef_ready,
  output logic                 coef_last,
  output logic [79:0]          coef_data,

  // admission
  output logic                 read_wait        // the stage fell behind its schedule
);

  localparam logic [19:0] COEF_MAX = 20'h7FFFF;

  // DEQUANTIZATION
  // The signed product is formed to 21 bits only. A product whose operand
  // lengths add up to 21 or more always clamps, and any other one fits.
  function automatic logic [19:0] dequant(input logic [15:0] level, input logic [15:0] step);
    logic [14:0] ones;
    logic        wide;
    logic [20:0] product;
    logic        clamp;
    ones = level[15] ? ~level[14:0] : level[14:0];
    wide = 1'b0;
    for (int j = 5; j < 16; j++) begin
      wide |= step[j] & (|(ones >> (19 - j)));
    end
    product = 21'({{5{level[15]}}, level} * {5'd0, step});
    clamp = wide | (product[20] ? !(product[19] && (product[18:0] != '0)) : product[19]);
    if (clamp) begin
      return level[15] ? -COEF_MAX : COEF_MAX;
    end
    return product[19:0];
  endfunction

  // BLOCK
  logic             active;
  logic [LANES-1:0] lane;         // one-hot
  logic             slot;
  logic [6:0]       eob;
  logic [15:0]      eob_level;
  logic [15:0]      dc_step;
  logic [15:0]      ac_step;
  logic [3:0]       last_word;
  logic             coef_skid_valid;

  // The coefficient skid entry is dequantized on its way out, so a new
  // block waits until it is empty before the steps change.
  assign win_take = win_valid & !active & !coef_skid_valid;

  logic block_clk;

  rdoq_clock_gate u_block_gate (
    .clk     (clk),
    .en      (win_take),
    .test_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    for (int i = 0; i < LANES; i++) begin
      lane[i] <= (win_lane == LANE_BITS'(i));
    end
    slot <= win_slot;
    eob <= win_eob;
    eob_level <= win_eob_level;
    dc_step <= win_step[15:0];
    ac_step <= win_step[31:16];
    last_word <= win_size ? 4'd15 : 4'd3;
  end

  // LEVEL WORD READS
  // Read data cannot wait, so a word that finds the capture register still
  // full is dropped and read again, with the read behind it.
  logic [3:0]  issue_word;
  logic        issue_done;
  logic        issue;
  logic [1:0]  read_pipe;
  logic [3:0]  arrive_word;
  logic        arrive;
  logic        arrive_last;
  logic        land;
  logic        drop;
  logic        capture_valid;
  logic        capture_stuck;
  logic [63:0] capture_levels;
  logic        capture_last;
  logic        capture_dc;
  logic        push;

  // A read that the lane did not serve is dropped and read again too.
  logic served;
  logic missed;

  assign served = |(lane & lvl_rvalid);
  assign missed = read_pipe[1] & !served;
  assign capture_stuck = capture_valid & !push;
  assign arrive = read_pipe[1] & served;
  assign arrive_last = (arrive_word == last_word);
  assign land = arrive & !capture_stuck;
  assign drop = (arrive & capture_stuck) | missed;
  assign issue = active & !issue_done & !capture_stuck & !drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      read_pipe <= '0;
    end else begin
      if (win_take) begin
        active <= 1'b1;
      end else if (push && capture_last) begin
        active <= 1'b0;
      end
      read_pipe <= {read_pipe[0] & !drop, issue};
    end
  end

  always_ff @(posedge clk) begin
    if (win_take) begin
      issue_word <= '0;
      issue_done <= 1'b0;
      arrive_word <= '0;
    end else begin
      if (drop) begin
        issue_word <= arrive_word;
        issue_done <= 1'b0;
      end else if (issue) begin
        issue_word <= issue_word + 4'd1;
        issue_done <= (issue_word == last_word);
      end
      if (land) begin
        arrive_word <= arrive_word + 4'd1;
      end
    end
  end

  assign lvl_rd = lane & {LANES{issue}};
  assign lvl_rd_slot = slot;
  assign lvl_rd_word = issue_word;

  // the winner's slot is free once its last word has landed
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_release <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        slot_release[2*i]   <= lane[i] & land & arrive_last & !slot;
        slot_release[2*i+1] <= lane[i] & land & arrive_last & slot;
      end
    end
  end

  // SCHEDULE
  // From its first landing a winner's words land one a cycle. Every cycle
  // without a landing before the last word, and every cycle in which a full
  // skid entry holds a captured word or a new winner, delays the release of
  // this slot and of every later one by a cycle.
  logic landing;

  always_ff @(posedge clk) begin
    if (rst) begin
      landing <= 1'b0;
      read_wait <= 1'b0;
    end else begin
      if (win_take) begin
        landing <= 1'b0;
      end else if (land & arrive_last) begin
        landing <= 1'b0;
      end else if (read_pipe[1]) begin
        landing <= 1'b1;
      end
      read_wait <= capture_stuck | (win_valid & !active & coef_skid_valid)
                 | ((landing | read_pipe[1]) & !land);
    end
  end

  // CAPTURE
  // v_e goes to scan index e-1 and zeros from e on.
  logic [63:0] lane_word;
  logic [63:0] arrived_levels;

  always_comb begin
    lane_word = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane[i]) begin
        lane_word |= lvl_rdata[64*i +: 64];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [6:0] next_index;
      next_index = {1'b0, arrive_word, 2'(m)} + 7'd1;
      if (next_index < eob) begin
        arrived_levels[16*m +: 16] = lane_word[16*m +: 16];
      end else if (next_index == eob) begin
        arrived_levels[16*m +: 16] = eob_level;
      end else begin
        arrived_levels[16*m +: 16] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else if (land) begin
      capture_valid <= 1'b1;
    end else if (push) begin
      capture_valid <= 1'b0;
    end
  end

  logic capture_clk;

  rdoq_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (land),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_levels <= arrived_levels;
    capture_last <= arrive_last;
    capture_dc <= (arrive_word == 4'd0);
  end

  // PORT BUFFERS
  // Both ports take a beat together, when neither skid entry is in use. The
  // two skid entries always hold the same beat, so they share one register
  // of levels.
  logic        advance;
  logic        lvl_load;
  logic        coef_load;
  logic        lvl_skid_valid;
  logic [63:0] skid_levels;
  logic        skid_last;
  logic        skid_dc;
  logic [63:0] coef_levels;
  logic        coef_dc;
  logic [79:0] coefs;

  assign advance = !lvl_skid_valid & !coef_skid_valid;
  assign push = advance & capture_valid;
  assign lvl_load = !lvl_valid | lvl_ready;
  assign coef_load = !coef_valid | coef_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_valid <= 1'b0;
      coef_valid <= 1'b0;
      lvl_skid_valid <= 1'b0;
      coef_skid_valid <= 1'b0;
    end else begin
      if (lvl_load) begin
        lvl_valid <= lvl_skid_valid | push;
      end
      if (coef_load) begin
        coef_valid <= coef_skid_valid | push;
      end
      if (lvl_load) begin
        lvl_skid_valid <= 1'b0;
      end else if (push) begin
        lvl_skid_valid <= 1'b1;
      end
      if (coef_load) begin
        coef_skid_valid <= 1'b0;
      end else if (push) begin
        coef_skid_valid <= 1'b1;
      end
    end
  end

  logic skid_clk;

  rdoq_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (push),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_levels <= capture_levels;
    skid_last <= capture_last;
    skid_dc <= capture_dc;
  end

  assign coef_levels = coef_skid_valid ? skid_levels : capture_levels;
  assign coef_dc = coef_skid_valid ? skid_dc : capture_dc;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      coefs[20*m +: 20] = dequant(coef_levels[16*m +: 16], ((m == 0) && coef_dc) ? dc_step : ac_step);
    end
  end

  // The ready pins reach these gates through one cell each.
  logic lvl_clk;
  logic coef_clk;

  rdoq_clock_gate u_lvl_gate (
    .clk     (clk),
    .en      (lvl_load & (lvl_skid_valid | push)),
    .test_en (scan_en),
    .gclk    (lvl_clk)
  );

  rdoq_clock_gate u_coef_gate (
    .clk     (clk),
    .en      (coef_load & (coef_skid_valid | push)),
    .test_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge lvl_clk) begin
    lvl_last <= lvl_skid_valid ? skid_last : capture_last;
    lvl_data <= lvl_skid_valid ? skid_levels : capture_levels;
  end

  always_ff @(posedge coef_clk) begin
    coef_last <= coef_skid_valid ? skid_last : capture_last;
    coef_data <= coefs;
  end

endmodule
