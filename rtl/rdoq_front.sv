// Residual input port, block framing, admission control and step read.
module rdoq_front
  import rdoq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // residual port
  input  logic                 res_valid,
  output logic                 res_ready,
  input  logic [47:0]          res_data,
  input  logic                 res_tx_size,
  input  logic                 res_plane,
  input  logic [7:0]           res_qidx,
  input  logic [15:0]          res_lambda,
  input  logic [4*LANES-1:0]   res_tx_type,

  // broadcast to the lanes
  output logic                 beat_valid,
  output logic                 beat_first,
  output logic                 beat_last,
  output logic [47:0]          beat_data,
  output logic                 blk_size,
  output logic                 blk_plane,
  output logic [15:0]          blk_lambda,
  output logic [4*LANES-1:0]   blk_type,
  output logic                 step_valid,
  output logic [63:0]          step_data,
  input  logic [LANES-1:0]     credit_return,

  // step read from rate copy A
  output logic                 step_req,
  output logic [1:0]           step_bank,
  output logic [7:0]           step_addr,
  input  logic                 step_gnt,
  input  logic [63:0]          step_rdata
);

  // ADMISSION CONSTANTS
  // Cycles from a block's first beat, measured on the lanes: WALK is the
  // walk's occupancy when the block waits behind another, ALONE the end of
  // its walk when it does not (vertical class, the slowest), TURN the cycles
  // from the end of a walk until the output stage frees its level slot, and
  // REPORT the cycles from the end of a walk to the record.
  localparam int BEATS_8 = 16;
  localparam int BEATS_4 = 4;
  localparam int WALK_8 = 66;
  localparam int WALK_4 = 36;
  localparam int ALONE_8 = 105;
  localparam int ALONE_4 = 31;
  localparam int TURN_8 = 50;
  localparam int TURN_4 = 40;
  localparam int REPORT = 18;
  localparam int WINDOW = 108;
  localparam int LIMIT_8 = WINDOW + BEATS_8 - 1 - REPORT - WALK_8;
  localparam int LIMIT_4 = WINDOW + BEATS_4 - 1 - REPORT - WALK_4;
  localparam int FREE_BITS = 8;

  // PORT REGISTERS
  logic                in_valid;
  logic                in_ready;
  logic [47:0]         in_data;
  logic                in_size;
  logic                in_plane;
  logic [7:0]          in_qidx;
  logic [15:0]         in_lambda;
  logic [4*LANES-1:0]  in_type;
  logic                ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= res_valid;
      in_ready <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= res_data;
    in_size <= res_tx_size;
    in_plane <= res_plane;
    in_qidx <= res_qidx;
    in_lambda <= res_lambda;
    in_type <= res_tx_type;
  end

  // BLOCK FRAMING
  logic       take;
  logic       first;
  logic       last;
  logic [3:0] beats_left;
  logic [3:0] beats_left_next;
  logic       block_start;

  assign take = in_valid & in_ready;
  assign first = (beats_left == 4'd0);
  assign last = !first && (beats_left == 4'd1);
  assign block_start = take & first;

  always_comb begin
    beats_left_next = beats_left;
    if (take) begin
      if (first) begin
        beats_left_next = in_size ? 4'(BEATS_8 - 1) : 4'(BEATS_4 - 1);
      end else begin
        beats_left_next = beats_left - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left <= '0;
    end else begin
      beats_left <= beats_left_next;
    end
  end

  // BROADCAST
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= first;
    beat_last <= last;
    beat_data <= in_data;
  end

  // BLOCK SIDEBAND
  logic block_clk;

  rdoq_clock_gate u_block_gate (
    .clk     (clk),
    .en      (block_start),
    .test_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    blk_size <= in_size;
    blk_plane <= in_plane;
    blk_lambda <= in_lambda;
    blk_type <= in_type;
  end

  // STEP READ
  logic       step_pending;
  logic [7:0] step_qidx;
  logic       step_granted;

  // Blocks start at least four beats apart and a ring access holds a bank
  // for one cycle, so a step read is always granted before the next block.
  always_ff @(posedge clk) begin
    if (rst) begin
      step_pending <= 1'b0;
      step_granted <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      if (block_start) begin
        step_pending <= 1'b1;
      end else if (step_gnt) begin
        step_pending <= 1'b0;
      end
      step_granted <= step_gnt;
      step_valid <= step_granted;
    end
  end

  always_ff @(posedge block_clk) begin
    step_qidx <= in_qidx;
  end

  logic step_clk;

  rdoq_clock_gate u_step_gate (
    .clk     (clk),
    .en      (step_granted),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_data <= step_rdata;
  end

  assign step_req = step_pending;
  assign step_bank = step_qidx[1:0];
  assign step_addr = {2'b10, step_qidx[7:2]};

  // ROW SLOT CREDITS
  // Returns from the far lanes arrive one cycle late through the corner
  // stage. A slot is counted free only once its return has arrived.
  logic [1:0] credits [LANES];
  logic [1:0] credits_next [LANES];
  logic       credits_ok;

  always_comb begin
    credits_ok = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      credits_next[i] = credits[i] - {1'b0, block_start} + {1'b0, credit_return[i]};
      if (credits_next[i] == 2'd0) begin
        credits_ok = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (rst) begin
        credits[i] <= 2'd2;
      end else begin
        credits[i] <= credits_next[i];
      end
    end
  end

  // WALK-FREE PREDICTION
  // free_at counts down the cycles until every lane's walk is free of the
  // blocks already accepted, and slot_last and slot_before until the level
  // slots of the last two blocks are free again. Each lane has two level
  // slots, so a walk also waits for the slot of the block two before it.
  logic [FREE_BITS-1:0] free_at;
  logic [FREE_BITS-1:0] slot_last;
  logic [FREE_BITS-1:0] slot_before;
  logic [FREE_BITS-1:0] free_at_next;
  logic [FREE_BITS-1:0] slot_last_next;
  logic [FREE_BITS-1:0] slot_before_next;
  logic [FREE_BITS-1:0] walk_end;
  logic [FREE_BITS-1:0] walk_queue;
  logic [FREE_BITS-1:0] walk_slot;

  function automatic logic [FREE_BITS-1:0] count_down(input logic [FREE_BITS-1:0] value);
    return (value != '0) ? value - 1'b1 : value;
  endfunction

  always_comb begin
    if (in_size) begin
      walk_queue = free_at + FREE_BITS'(WALK_8);
      walk_slot = slot_before + FREE_BITS'(WALK_8);
      walk_end = FREE_BITS'(ALONE_8);
    end else begin
      walk_queue = free_at + FREE_BITS'(WALK_4);
      walk_slot = slot_before + FREE_BITS'(WALK_4);
      walk_end = FREE_BITS'(ALONE_4);
    end
    if (walk_queue > walk_end) begin
      walk_end = walk_queue;
    end
    if (walk_slot > walk_end) begin
      walk_end = walk_slot;
    end
    if (block_start) begin
      free_at_next = walk_end;
      slot_last_next = walk_end + (in_size ? FREE_BITS'(TURN_8) : FREE_BITS'(TURN_4));
      slot_before_next = count_down(slot_last);
    end else begin
      free_at_next = count_down(free_at);
      slot_last_next = count_down(slot_last);
      slot_before_next = count_down(slot_before);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_at <= '0;
      slot_last <= '0;
      slot_before <= '0;
    end else begin
      free_at <= free_at_next;
      slot_last <= slot_last_next;
      slot_before <= slot_before_next;
    end
  end

  // READY
  // Ready is decided one beat ahead of the edge that it governs, without
  // knowing whether the current edge takes a beat. Before a possible last
  // beat it may therefore drop for a single cycle to hold the next block.
  logic admit;
  logic small_waiting;
  logic ready_next;

  assign small_waiting = in_valid & !in_ready & !in_size;
  // A new block's walk ends after the queue and after the level slot of the
  // block two before it, so both must be due within the limit.
  assign admit = credits_ok
               && (((free_at_next <= FREE_BITS'(LIMIT_8)) && (slot_before_next <= FREE_BITS'(LIMIT_8)))
                   || (small_waiting && (free_at_next <= FREE_BITS'(LIMIT_4))
                       && (slot_before_next <= FREE_BITS'(LIMIT_4))));

  always_comb begin
    if (beats_left_next >= 4'd2) begin
      ready_next = 1'b1;
    end else if (beats_left_next == 4'd1) begin
      ready_next = ready_q ? admit : 1'b1;
    end else begin
      ready_next = ready_q ? 1'b1 : admit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign res_ready = ready_q;

endmodule
