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
  input  logic [LANES-1:0]     column_done,
  input  logic                 sink_wait,

  // step read from rate copy A
  output logic                 step_req,
  output logic [1:0]           step_bank,
  output logic [7:0]           step_addr,
  input  logic                 step_gnt,
  input  logic [63:0]          step_rdata
);

  // ADMISSION CONSTANTS
  // Cycles counted in the front end. A walk ends when the last lane issues
  // scan index 0. ALONE is that end for a lone block of the vertical class,
  // the slowest, from its first beat at full rate; WALK the end of a walk
  // after the end of the walk before it; PUSH the end of a walk to the push
  // of its record; READ the push to the release of the winner's level slot
  // by an idle output stage; REPORT the end of a walk to the record, counted
  // as the latency is; and SLOT the latest release of the level slot of the
  // block two before, from a new block's first beat.
  localparam int BEATS_8 = 16;
  localparam int BEATS_4 = 4;
  localparam int ALONE_8 = 108;
  localparam int ALONE_4 = 35;
  localparam int WALK_8 = 64;
  localparam int WALK_4 = 16;
  localparam int PUSH = 13;
  localparam int READ_8 = 20;
  localparam int READ_4 = 8;
  localparam int REPORT = 15;
  localparam int SLOT = 18;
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

  // COLUMN RETURNS
  // A first beat waits until every lane has issued the last column of the
  // block before it. Rows take the kernel ahead of columns, so a new block's
  // rows would hold back that block's column pass and its walk. Returns from
  // the far lanes arrive one cycle late through the corner stage.
  logic [LANES-1:0] column_wait;
  logic [LANES-1:0] column_wait_next;

  assign column_wait_next = block_start ? '1 : (column_wait & ~column_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      column_wait <= '0;
    end else begin
      column_wait <= column_wait_next;
    end
  end

  // WALK AND SLOT PREDICTION
  // free_at counts the cycles until every lane's walk is free of the blocks
  // already accepted, and slot_last and slot_before until the output stage
  // frees the level slots of the last two blocks. The output stage serves
  // one winner at a time, so a slot is freed no earlier than the one before.
  //
  // The counts hold while the comparator cannot push a record or the output
  // stage falls behind (sink_wait), since every later step waits as long.
  // alone_at counts the cycles until the newest block's walk can end on its
  // own data, and holds while one of its beats is missing; its walk and its
  // slot cannot end earlier.
  logic [FREE_BITS-1:0] free_at;
  logic [FREE_BITS-1:0] slot_last;
  logic [FREE_BITS-1:0] slot_before;
  logic [FREE_BITS-1:0] alone_at;
  logic [FREE_BITS-1:0] free_at_next;
  logic [FREE_BITS-1:0] slot_last_next;
  logic [FREE_BITS-1:0] slot_before_next;
  logic [FREE_BITS-1:0] alone_at_next;
  logic [FREE_BITS-1:0] walk_end;
  logic [FREE_BITS-1:0] walk_queue;
  logic [FREE_BITS-1:0] release_at;
  logic [FREE_BITS-1:0] release_queue;
  logic [FREE_BITS-1:0] release_output;
  logic                 gap;
  logic                 walk_hold;

  function automatic logic [FREE_BITS-1:0] count_down(input logic [FREE_BITS-1:0] value);
    return (value != '0) ? value - 1'b1 : value;
  endfunction

  assign gap = !first & !take;
  assign walk_hold = sink_wait | (gap & (free_at == alone_at));

  // The release candidates are formed beside the walk's, not after it.
  always_comb begin
    if (in_size) begin
      walk_queue = free_at + FREE_BITS'(WALK_8);
      walk_end = FREE_BITS'(ALONE_8);
      release_queue = free_at + FREE_BITS'(WALK_8 + PUSH + READ_8);
      release_output = slot_last + FREE_BITS'(READ_8);
      release_at = FREE_BITS'(ALONE_8 + PUSH + READ_8);
    end else begin
      walk_queue = free_at + FREE_BITS'(WALK_4);
      walk_end = FREE_BITS'(ALONE_4);
      release_queue = free_at + FREE_BITS'(WALK_4 + PUSH + READ_4);
      release_output = slot_last + FREE_BITS'(READ_4);
      release_at = FREE_BITS'(ALONE_4 + PUSH + READ_4);
    end
    if (walk_queue > walk_end) begin
      walk_end = walk_queue;
    end
    if (release_queue > release_at) begin
      release_at = release_queue;
    end
    if (release_output > release_at) begin
      release_at = release_output;
    end
  end

  always_comb begin
    if (block_start) begin
      free_at_next = walk_end;
      slot_last_next = release_at;
      slot_before_next = sink_wait ? slot_last : count_down(slot_last);
      alone_at_next = in_size ? FREE_BITS'(ALONE_8) : FREE_BITS'(ALONE_4);
    end else begin
      free_at_next = walk_hold ? free_at : count_down(free_at);
      slot_last_next = walk_hold ? slot_last : count_down(slot_last);
      slot_before_next = sink_wait ? slot_before : count_down(slot_before);
      alone_at_next = gap ? alone_at : count_down(alone_at);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_at <= '0;
      slot_last <= '0;
      slot_before <= '0;
      alone_at <= '0;
    end else begin
      free_at <= free_at_next;
      slot_last <= slot_last_next;
      slot_before <= slot_before_next;
      alone_at <= alone_at_next;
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
  // A new block's walk ends after the queue, within the limit of its size.
  // The level slot of the block two before must be free before the new
  // block's own slot is needed and before its first tile read, which would
  // take the transpose buffer from that slot's last level reads.
  assign admit = (column_wait_next == '0)
               && (slot_before_next <= FREE_BITS'(SLOT))
               && ((free_at_next <= FREE_BITS'(LIMIT_8))
                   || (small_waiting && (free_at_next <= FREE_BITS'(LIMIT_4))));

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
