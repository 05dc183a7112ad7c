// Coefficient records: clamps and packs column results into the coefficient buffer and keeps the two coefficient slots.
module rdoq_quant (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           res_valid,
  input  logic [5:0]     res_tag,
  input  logic [8*19-1:0] res_data,
  input  logic           alloc,
  input  logic           alloc_slot,
  input  logic [1:0]     slot_size,
  input  logic [1:0]     slot_plane,
  input  logic [7:0]     slot_type,
  input  logic [31:0]    slot_lambda,
  output logic [1:0]     coef_free,
  input  logic           step_valid,
  input  logic [63:0]    step_data,
  output logic           cw_en,
  output logic [5:0]     cw_addr,
  output logic [63:0]    cw_data,
  output logic [1:0]     cs_valid,
  output logic [47:0]    cs_written,
  output logic [1:0]     cs_size,
  output logic [1:0]     cs_plane,
  output logic [7:0]     cs_type,
  output logic [31:0]    cs_lambda,
  output logic [127:0]   cs_step,
  input  logic           cs_release,
  input  logic           cs_release_slot
);

  // RECORDS
  logic              res_column;
  logic [18:0]       record [8];
  logic signed [18:0] value;

  always_comb begin
    res_column = res_valid && !res_tag[5];
    for (int i = 0; i < 8; i++) begin
      value = res_data[19*i +: 19];
      if (value == -19'sd262144) begin
        record[i] = {1'b1, 18'h3ffff};
      end else if (value < 0) begin
        record[i] = {1'b1, 18'(-value)};
      end else begin
        record[i] = {1'b0, 18'(value)};
      end
    end
  end

  // HOLDING REGISTER
  // The last word of a column goes first, because the walk starts at the bottom right. It is written
  // straight from the kernel's output, and the holding register keeps the records of the other words.
  // A column arrives at most every three cycles (8x8) or two (4x4), so one column is enough.
  logic        hold_gclk;
  logic [18:0] hold [6];
  logic        hold_size;
  logic        hold_slot;
  logic [2:0]  hold_column;
  logic        writing;
  logic        word;
  logic        write_size;
  logic        write_slot;
  logic [2:0]  write_column;
  logic [1:0]  write_word;
  logic [4:0]  word_addr;

  rdoq_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (res_column),
    .test_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold        <= record[0:5];
    hold_size   <= res_tag[4];
    hold_slot   <= res_tag[3];
    hold_column <= res_tag[2:0];
  end

  always_comb begin
    write_size   = res_column ? res_tag[4] : hold_size;
    write_slot   = res_column ? res_tag[3] : hold_slot;
    write_column = res_column ? res_tag[2:0] : hold_column;
    if (res_column) begin
      write_word = res_tag[4] ? 2'd2 : 2'd1;
    end else begin
      write_word = {1'b0, word};
    end
    if (write_size) begin
      word_addr = 5'(write_column) * 5'd3 + 5'(write_word);
    end else begin
      word_addr = 5'({write_column[1:0], 1'b0}) + 5'(write_word);
    end
    cw_en   = res_column || writing;
    cw_addr = {write_slot, word_addr};
    if (res_column) begin
      cw_data = res_tag[4] ? {26'd0, record[7], record[6]} : {45'd0, record[3]};
    end else if (word) begin
      cw_data = {7'd0, hold[5], hold[4], hold[3]};
    end else begin
      cw_data = {7'd0, hold[2], hold[1], hold[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
      word    <= 1'b0;
    end else if (res_column) begin
      writing <= 1'b1;
      word    <= res_tag[4];
    end else if (writing) begin
      writing <= word;
      word    <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $isunknown({res_column, writing})) !res_column || !writing);

  // COEFFICIENT SLOTS
  logic [1:0]  occupied;
  logic [1:0]  step_known;
  logic [23:0] written [2];
  logic [63:0] step_fifo [2];
  logic        step_head;
  logic        step_tail;
  logic [1:0]  step_count;
  logic        step_slot;
  logic        step_pop;
  logic [1:0]  step_gclk;
  logic [1:0]  slot_gclk;
  logic        written_clk;
  logic        descriptor_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied   <= '0;
      step_known <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (cs_release && cs_release_slot == 1'(s)) begin
          occupied[s]   <= 1'b0;
          step_known[s] <= 1'b0;
        end else begin
          if (alloc && alloc_slot == 1'(s)) begin
            occupied[s] <= 1'b1;
          end
          if (step_pop && step_slot == 1'(s)) begin
            step_known[s] <= 1'b1;
          end
        end
      end
    end
  end

  // The flags reset, so the reset opens their gate.
  rdoq_clock_gate u_written_gate (
    .clk     (clk),
    .en      (rst | cs_release | cw_en),
    .test_en (scan_en),
    .gclk    (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (rst) begin
      written[0] <= '0;
      written[1] <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (cs_release && cs_release_slot == 1'(s)) begin
          written[s] <= '0;
        end else if (cw_en && write_slot == 1'(s)) begin
          written[s][word_addr] <= 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $isunknown({alloc, occupied, alloc_slot})) !alloc || !occupied[alloc_slot]);

  rdoq_clock_gate u_descriptor_gate (
    .clk     (clk),
    .en      (alloc),
    .test_en (scan_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (alloc && alloc_slot == 1'(s)) begin
        cs_size[s]            <= slot_size[s];
        cs_plane[s]           <= slot_plane[s];
        cs_type[4*s +: 4]     <= slot_type[4*s +: 4];
        cs_lambda[16*s +: 16] <= slot_lambda[16*s +: 16];
      end
    end
  end

  assign coef_free  = ~occupied;
  assign cs_valid   = occupied & step_known & {|written[1], |written[0]};
  assign cs_written = {written[1], written[0]};

  // STEP WORDS
  // Steps arrive in block order, and coefficient slots are taken in block order, so the oldest step
  // belongs to the next slot that still lacks one. Two entries cover the blocks still in row slots.

  assign step_pop = step_count != 2'd0 && occupied[step_slot] && !step_known[step_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      step_head  <= 1'b0;
      step_tail  <= 1'b0;
      step_count <= '0;
      step_slot  <= 1'b0;
    end else begin
      if (step_valid) begin
        step_tail <= ~step_tail;
      end
      if (step_pop) begin
        step_head <= ~step_head;
        step_slot <= ~step_slot;
      end
      step_count <= step_count + 2'(step_valid) - 2'(step_pop);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $isunknown({step_valid, step_count, step_pop})) !step_valid || step_count != 2'd2 || step_pop);

  for (genvar e = 0; e < 2; e++) begin : gen_step
    rdoq_clock_gate u_fifo_gate (
      .clk     (clk),
      .en      (step_valid && step_tail == 1'(e)),
      .test_en (scan_en),
      .gclk    (step_gclk[e])
    );

    logic [63:0] entry;
    logic [63:0] step;

    always_ff @(posedge step_gclk[e]) begin
      entry <= step_data;
    end

    assign step_fifo[e] = entry;

    rdoq_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (step_pop && step_slot == 1'(e)),
      .test_en (scan_en),
      .gclk    (slot_gclk[e])
    );

    always_ff @(posedge slot_gclk[e]) begin
      step <= step_fifo[step_head];
    end

    assign cs_step[64*e +: 64] = step;
  end

endmodule
