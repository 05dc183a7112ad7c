// Row pass: gathers residual rows, sends them through the kernel and queues the saturated row words for the transpose buffer.
module rdoq_row_pass (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           beat_valid,
  input  logic           beat_first,
  input  logic           beat_last,
  input  logic [47:0]    beat_data,
  input  logic           blk_size,
  input  logic           blk_plane,
  input  logic [15:0]    blk_lambda,
  input  logic [3:0]     blk_type,
  output logic           row_issue,
  input  logic           row_gnt,
  output logic [1:0]     row_kind,
  output logic           row_size,
  output logic           row_flip,
  output logic [5:0]     row_tag,
  output logic [127:0]   row_data,
  input  logic           res_valid,
  input  logic [5:0]     res_tag,
  input  logic [8*19-1:0] res_data,
  output logic           result_valid,
  output logic           result_slot,
  output logic [2:0]     result_row,
  output logic [63:0]    result_low,
  output logic [63:0]    result_high,
  output logic           tw_en,
  output logic [5:0]     tw_addr,
  output logic [63:0]    tw_data,
  input  logic           tw_hold,
  output logic [1:0]     slot_busy,
  output logic [9:0]     slot_landed,   // row words written, five bits a slot
  output logic [1:0]     slot_size,
  output logic [1:0]     slot_plane,
  output logic [7:0]     slot_type,
  output logic [31:0]    slot_lambda,
  input  logic           slot_done,
  input  logic           slot_done_index
);

  localparam int QUEUE_DEPTH = 6;

  // BEAT FRAMING
  logic        fill_slot;
  logic        next_slot;
  logic [3:0]  beat_count;
  logic        block_size;
  logic [3:0]  block_type;
  logic [47:0] half_row;
  logic [3:0]  beat_index;
  logic        beat_slot;
  logic        beat_size;
  logic [3:0]  beat_type;

  always_comb begin
    beat_index = beat_first ? 4'd0 : beat_count;
    beat_slot  = beat_first ? next_slot : fill_slot;
    beat_size  = beat_first ? blk_size : block_size;
    beat_type  = beat_first ? blk_type : block_type;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot  <= 1'b0;
      next_slot  <= 1'b0;
      beat_count <= '0;
    end else if (beat_valid) begin
      beat_count <= beat_index + 4'd1;
      if (beat_first) begin
        fill_slot <= next_slot;
        next_slot <= ~next_slot;
      end
    end
  end

  // The slot descriptors share this gate.
  logic block_clk;

  rdoq_clock_gate u_block_gate (
    .clk     (clk),
    .en      (beat_valid && beat_first),
    .test_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_size <= blk_size;
    block_type <= blk_type;
  end

  logic half_row_clk;

  rdoq_clock_gate u_half_row_gate (
    .clk     (clk),
    .en      (beat_valid && beat_size && !beat_index[0]),
    .test_en (scan_en),
    .gclk    (half_row_clk)
  );

  always_ff @(posedge half_row_clk) begin
    half_row <= beat_data;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $isunknown({beat_valid, beat_last, beat_index, beat_size}))
    !(beat_valid && beat_last) || beat_index == (beat_size ? 4'd15 : 4'd3));

  // SLOT DESCRIPTORS
  logic [4:0] landed [2];
  logic       pop;
  logic       pop_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (beat_valid && beat_first && next_slot == 1'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (slot_done && slot_done_index == 1'(s)) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge block_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (beat_valid && beat_first && next_slot == 1'(s)) begin
        slot_size[s]          <= blk_size;
        slot_plane[s]         <= blk_plane;
        slot_type[4*s +: 4]   <= blk_type;
        slot_lambda[16*s +: 16] <= blk_lambda;
      end
    end
  end

  logic landed_clk;

  rdoq_clock_gate u_landed_gate (
    .clk     (clk),
    .en      ((beat_valid && beat_first) || pop),
    .test_en (scan_en),
    .gclk    (landed_clk)
  );

  always_ff @(posedge landed_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (beat_valid && beat_first && next_slot == 1'(s)) begin
        landed[s] <= '0;
      end else if (pop && pop_slot == 1'(s)) begin
        landed[s] <= landed[s] + 5'd1;
      end
    end
  end

  assign slot_landed = {landed[1], landed[0]};

  // ROW ISSUE
  logic [1:0] kind_h;
  logic       flip_h;

  always_comb begin
    case (beat_type)
      4'd0, 4'd1, 4'd4, 4'd11: kind_h = 2'd0;
      4'd9, 4'd10, 4'd12, 4'd14: kind_h = 2'd2;
      default: kind_h = 2'd1;
    endcase
    flip_h = (beat_type == 4'd5) || (beat_type == 4'd6) || (beat_type == 4'd7) || (beat_type == 4'd15);
  end

  // A row that finds the kernel busy (an eight-point vector in its second cycle) waits in a
  // two-entry skid, which goes ahead of new rows. Entries hold raw samples. An eight-point row
  // waits at most one cycle and never behind another row, so the second entry holds four samples.
  typedef struct packed {
    logic [1:0]  kind;
    logic        size;
    logic        flip;
    logic [5:0]  tag;
    logic [95:0] samples;
  } row_entry_t;

  row_entry_t incoming;
  row_entry_t skid [2];
  row_entry_t head_row;
  logic [1:0] skid_count;
  logic       new_row;
  logic       take;
  logic       skid_push;
  logic       skid_pop;

  always_comb begin
    new_row          = beat_valid && (!beat_size || beat_index[0]);
    incoming.kind    = kind_h;
    incoming.size    = beat_size;
    incoming.flip    = flip_h;
    incoming.tag     = {1'b1, beat_size, beat_slot, beat_size ? beat_index[3:1] : beat_index[2:0]};
    incoming.samples = beat_size ? {beat_data, half_row} : {48'd0, beat_data};
    head_row         = (skid_count != 2'd0) ? skid[0] : incoming;
    row_issue        = (skid_count != 2'd0) || new_row;
    take             = row_issue && row_gnt;
    skid_pop         = take && skid_count != 2'd0;
    skid_push        = new_row && !(take && skid_count == 2'd0);
    row_kind         = head_row.kind;
    row_size         = head_row.size;
    row_flip         = head_row.flip;
    row_tag          = head_row.tag;
    for (int i = 0; i < 8; i++) begin
      row_data[16*i +: 16] = {{2{head_row.samples[12*i+11]}}, head_row.samples[12*i +: 12], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  logic skid_clk;

  rdoq_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_push | skid_pop),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_pop) begin
      skid[0]                <= skid[1];
      skid[0].samples[95:48] <= '0;
    end
    if (skid_push) begin
      if (skid_count == 2'd0 || (skid_count == 2'd1 && skid_pop)) begin
        skid[0] <= incoming;
      end else begin
        skid[1]               <= incoming;
        skid[1].samples[95:48] <= '0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $isunknown({skid_push, skid_pop, skid_count})) !skid_push || skid_pop || skid_count != 2'd2);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $isunknown({skid_push, incoming.size, skid_count, skid_pop})) !skid_push || !incoming.size || skid_count == 2'd0 || (skid_count == 2'd1 && skid_pop));

  // ROW WORDS
  logic               res_row;
  logic               res_size;
  logic signed [15:0] clipped [8];
  logic [63:0]        word_low;
  logic [63:0]        word_high;
  logic [4:0]         addr_low;
  logic [4:0]         addr_high;

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      sat16 = 16'sh7fff;
    end else if (value < -19'sd32768) begin
      sat16 = 16'sh8000;
    end else begin
      sat16 = 16'(value);
    end
  endfunction

  // sat16(rs(value, 1)) with the clamp decided on the value itself, beside the increment, because
  // the result feeds the column kernel in the same cycle.
  function automatic logic signed [15:0] round_sat16(input logic signed [18:0] value);
    if (value >= 19'sd65535) begin
      round_sat16 = 16'sh7fff;
    end else if (value <= -19'sd65538) begin
      round_sat16 = 16'sh8000;
    end else begin
      round_sat16 = value[16:1] + 16'(value[0]);
    end
  endfunction

  always_comb begin
    res_row  = res_valid && res_tag[5];
    res_size = res_tag[4];
    for (int i = 0; i < 8; i++) begin
      if (res_size) begin
        clipped[i] = round_sat16($signed(res_data[19*i +: 19]));
      end else begin
        clipped[i] = sat16($signed(res_data[19*i +: 19]));
      end
    end
    word_low  = {clipped[3], clipped[2], clipped[1], clipped[0]};
    word_high = {clipped[7], clipped[6], clipped[5], clipped[4]};
    addr_low  = {res_tag[3:0], 1'b0};
    addr_high = {res_tag[3:0], 1'b1};
  end

  assign result_valid = res_row;
  assign result_slot  = res_tag[3];
  assign result_row   = res_tag[2:0];
  assign result_low   = word_low;
  assign result_high  = word_high;

  // WRITE QUEUE
  // Tile 1 of an 8x8 row goes in first so that its columns, which the walk needs first, can start early.
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [4:0]  queue_addr [QUEUE_DEPTH];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [2:0]  count;
  logic [2:0]  tail_next;
  logic [1:0]  pushes;
  logic [QUEUE_DEPTH-1:0] load_first;
  logic [QUEUE_DEPTH-1:0] load_second;
  logic [QUEUE_DEPTH-1:0] entry_gclk;

  function automatic logic [2:0] advance(input logic [2:0] index);
    advance = (index == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  logic [63:0] head_data;
  logic [4:0]  head_addr;

  always_comb begin
    head_data = queue_data[0];
    head_addr = queue_addr[0];
    for (int e = 1; e < QUEUE_DEPTH; e++) begin
      if (head == 3'(e)) begin
        head_data = queue_data[e];
        head_addr = queue_addr[e];
      end
    end
    pushes    = res_row ? (res_size ? 2'd2 : 2'd1) : 2'd0;
    pop       = (count != 3'd0) && !tw_hold;
    pop_slot  = head_addr[4];
    tail_next = advance(tail);
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      load_first[e]  = res_row && tail == 3'(e);
      load_second[e] = res_row && res_size && tail_next == 3'(e);
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
    rdoq_clock_gate u_gate (
      .clk     (clk),
      .en      (load_first[e] | load_second[e]),
      .test_en (scan_en),
      .gclk    (entry_gclk[e])
    );

    logic [63:0] data;
    logic [4:0]  addr;

    always_ff @(posedge entry_gclk[e]) begin
      if (load_second[e]) begin
        data <= word_low;
        addr <= addr_low;
      end else begin
        data <= res_size ? word_high : word_low;
        addr <= res_size ? addr_high : addr_low;
      end
    end

    assign queue_data[e] = data;
    assign queue_addr[e] = addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= advance(head);
      end
      if (pushes == 2'd2) begin
        tail <= advance(tail_next);
      end else if (pushes == 2'd1) begin
        tail <= tail_next;
      end
      count <= count + 3'(pushes) - 3'(pop);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $isunknown({count, pushes, pop})) 4'(count) + 4'(pushes) - 4'(pop) <= 4'(QUEUE_DEPTH));

  assign tw_en   = count != 3'd0;
  assign tw_addr = {1'b0, head_addr};
  assign tw_data = head_data;

endmodule
