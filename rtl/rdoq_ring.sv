// Ring node: forwards beats, takes operations addressed to it and returns read results.
module rdoq_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst,         // core reset, synchronized into ring_clk
  input  logic        scan_en,

  // ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // operation handshake to the core side
  output logic        req_toggle,
  input  logic        ack_toggle,       // from the core clock domain
  output logic        head_write,
  output logic [1:0]  head_kind,
  output logic [7:0]  head_addr,
  output logic [63:0] head_data,

  // read result held by the core side
  input  logic [1:0]  result_kind,
  input  logic [7:0]  result_addr,
  input  logic [63:0] result_data
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] READY = 2'd2;

  // FRAME TRACKING
  // Tracking has no reset because an idle cycle always starts a new frame.
  logic       prev_valid;
  logic       header;
  logic [2:0] position;        // beat of the frame on the input now
  logic [2:0] prev_position;
  logic       addressed;

  assign header = ring_in_valid & !prev_valid;
  assign addressed = header && (ring_in_data[15:12] == 4'd0);

  always_comb begin
    if (header) begin
      position = 3'd0;
    end else if (prev_position == 3'd7) begin
      position = 3'd7;
    end else begin
      position = prev_position + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    prev_valid <= ring_in_valid;
    if (ring_in_valid) begin
      prev_position <= position;
    end
  end

  // TAKING OPERATIONS
  logic [1:0] state0;
  logic [1:0] state1;
  logic       alloc_ptr;
  logic       head_ptr;
  logic [1:0] state0_now;      // after entries held through a power-up are dropped
  logic [1:0] state1_now;
  logic       alloc_now;
  logic       head_now;
  logic       slot_free;
  logic       take;
  logic       in_write;
  logic [1:0] in_kind;

  assign in_write = ring_in_data[10];
  assign in_kind = ring_in_data[9:8];
  assign slot_free = alloc_now ? (state1_now == FREE) : (state0_now == FREE);
  assign take = addressed & !ring_rst & slot_free;

  // frame attributes, latched at the header
  logic       frame_fill;      // write payload goes to entry frame_entry
  logic       frame_entry;
  logic [2:0] frame_length;
  logic       frame_return;    // read payload is replaced by the result
  logic       snap_valid;
  logic       result_valid;

  always_ff @(posedge ring_clk) begin
    if (header) begin
      frame_fill <= take & in_write;
      frame_entry <= alloc_now;
      frame_return <= addressed & !ring_rst & !in_write;
      snap_valid <= result_valid;
      case (in_kind)
        2'd0: frame_length <= 3'd1;
        2'd1: frame_length <= 3'd2;
        default: frame_length <= 3'd4;
      endcase
    end
  end

  logic fill_beat;
  logic fill_done;

  assign fill_beat = ring_in_valid & !header & frame_fill & (position <= frame_length);
  assign fill_done = fill_beat & (position == frame_length);

  // FIFO ENTRIES
  // Entry registers have no reset. The state fields say which are in use.
  logic        entry0_en;
  logic        entry1_en;
  logic        entry0_clk;
  logic        entry1_clk;
  logic        fifo_write0;
  logic        fifo_write1;
  logic [1:0]  fifo_kind0;
  logic [1:0]  fifo_kind1;
  logic [7:0]  fifo_addr0;
  logic [7:0]  fifo_addr1;
  logic [63:0] fifo_data0;
  logic [63:0] fifo_data1;

  assign entry0_en = (take & !alloc_now) | (fill_beat & !frame_entry);
  assign entry1_en = (take & alloc_now) | (fill_beat & frame_entry);

  rdoq_clock_gate u_entry0_gate (
    .clk     (ring_clk),
    .en      (entry0_en),
    .test_en (scan_en),
    .gclk    (entry0_clk)
  );

  rdoq_clock_gate u_entry1_gate (
    .clk     (ring_clk),
    .en      (entry1_en),
    .test_en (scan_en),
    .gclk    (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    if (header) begin
      fifo_write0 <= in_write;
      fifo_kind0 <= in_kind;
      fifo_addr0 <= ring_in_data[7:0];
    end
    for (int k = 0; k < 4; k++) begin
      if (!header && (position == 3'(k + 1))) begin
        fifo_data0[16*k +: 16] <= ring_in_data;
      end
    end
  end

  always_ff @(posedge entry1_clk) begin
    if (header) begin
      fifo_write1 <= in_write;
      fifo_kind1 <= in_kind;
      fifo_addr1 <= ring_in_data[7:0];
    end
    for (int k = 0; k < 4; k++) begin
      if (!header && (position == 3'(k + 1))) begin
        fifo_data1[16*k +: 16] <= ring_in_data;
      end
    end
  end

  // RESET ORDER
  // A ring reset that starts while the core is held, or before the entries
  // that waited for it are performed, keeps the FIFO, so that operations
  // waiting for the core are not lost. The entries it keeps are marked, and
  // dropped if both resets end within two cycles of each other: that is a
  // power-up, and what the FIFO held then is arbitrary.
  logic       keep_entries;     // the ring reset began while an entry waited for the core
  logic       waited0;          // entry 0 has been in use since a core reset
  logic       waited1;
  logic [1:0] ring_age;         // cycles since the ring reset, up to 3
  logic [1:0] core_age;         // cycles since the core reset, up to 3
  logic       kept0;            // entry 0 was in place at the last ring reset
  logic       kept1;
  logic       power_up;
  logic       settling;

  always_ff @(posedge ring_clk) begin
    waited0 <= (state0_now != FREE) & (core_rst | waited0);
    waited1 <= (state1_now != FREE) & (core_rst | waited1);

    if (!ring_rst) begin
      keep_entries <= core_rst | waited0 | waited1;
    end

    if (ring_rst) begin
      ring_age <= 2'd0;
    end else if (ring_age != 2'd3) begin
      ring_age <= ring_age + 2'd1;
    end

    if (core_rst) begin
      core_age <= 2'd0;
    end else if (core_age != 2'd3) begin
      core_age <= core_age + 2'd1;
    end
  end

  assign power_up = !ring_rst & !core_rst & (ring_age != 2'd3) & (core_age != 2'd3);

  // Kept entries are not issued until the core reset is seen to outlast the
  // ring reset by more than the power-up window.
  assign settling = core_rst & (ring_age != 2'd3);

  always_comb begin
    state0_now = state0;
    state1_now = state1;
    head_now = head_ptr;
    alloc_now = alloc_ptr;
    if (power_up) begin
      if (kept0) begin
        state0_now = FREE;
      end
      if (kept1) begin
        state1_now = FREE;
      end
      if ((state0_now == FREE) && (state1_now == FREE)) begin
        head_now = 1'b0;
        alloc_now = 1'b0;
      end else if (state0_now == FREE) begin
        head_now = 1'b1;
        alloc_now = 1'b0;
      end else if (state1_now == FREE) begin
        head_now = 1'b0;
        alloc_now = 1'b1;
      end
    end
  end

  // FIFO STATE
  logic busy;
  logic ack_sync;
  logic head_ready;
  logic issue;
  logic done;
  logic returning;
  logic later_read;
  logic filled0;
  logic filled1;

  // A read frame to this node that carries a valid result sends it from the
  // shadow copy, and a read that completes while the payload passes waits
  // until it has passed, so that the copy stays intact. A valid result means
  // that no read was outstanding at the header, so the frame's own read is the
  // only one that can wait. A frame without a valid result sends zeros and
  // holds nothing, so reads queued behind a core reset are not held back
  // frame after frame.
  assign returning = frame_return & snap_valid & prev_valid & (prev_position < 3'd5);

  // A read taken after the one completing keeps the result marked invalid.
  assign later_read = head_now ? ((state0_now != FREE) && !fifo_write0) : ((state1_now != FREE) && !fifo_write1);

  assign head_ready = head_now ? (state1_now == READY) : (state0_now == READY);
  assign issue = head_ready & !busy & !settling;
  assign done = busy & (ack_sync == req_toggle) & !(returning & !head_write);

  // A write's payload still arrives during a ring reset that keeps its entry.
  assign filled0 = fill_done & !frame_entry & (state0_now == FILLING);
  assign filled1 = fill_done & frame_entry & (state1_now == FILLING);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      busy <= 1'b0;
      req_toggle <= 1'b0;
      result_valid <= 1'b0;
      kept0 <= 1'b1;
      kept1 <= 1'b1;
      if (!keep_entries) begin
        state0 <= FREE;
        state1 <= FREE;
        alloc_ptr <= 1'b0;
        head_ptr <= 1'b0;
      end else begin
        if (filled0) begin
          state0 <= READY;
        end
        if (filled1) begin
          state1 <= READY;
        end
      end
    end else begin
      state0 <= state0_now;
      state1 <= state1_now;
      head_ptr <= head_now;
      alloc_ptr <= alloc_now;
      if (take) begin
        alloc_ptr <= !alloc_now;
        if (!alloc_now) begin
          state0 <= in_write ? FILLING : READY;
          kept0 <= 1'b0;
        end else begin
          state1 <= in_write ? FILLING : READY;
          kept1 <= 1'b0;
        end
      end
      if (filled0) begin
        state0 <= READY;
      end
      if (filled1) begin
        state1 <= READY;
      end
      if (done) begin
        busy <= 1'b0;
        head_ptr <= !head_now;
        if (!head_now) begin
          state0 <= FREE;
        end else begin
          state1 <= FREE;
        end
      end else if (issue) begin
        busy <= 1'b1;
        req_toggle <= !req_toggle;
      end
      if (take && !in_write) begin
        result_valid <= 1'b0;
      end else if (done && !head_write && !later_read) begin
        result_valid <= 1'b1;
      end
    end
  end

  rdoq_sync u_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // The head is stable while its request is outstanding.
  assign head_write = head_ptr ? fifo_write1 : fifo_write0;
  assign head_kind = head_ptr ? fifo_kind1 : fifo_kind0;
  assign head_addr = head_ptr ? fifo_addr1 : fifo_addr0;
  assign head_data = head_ptr ? fifo_data1 : fifo_data0;

  // READ RESULT COPY
  // The core holds its result from the acknowledge until the next request,
  // which is not made before this copy is taken.
  logic [1:0]  shadow_kind;
  logic [7:0]  shadow_addr;
  logic [63:0] shadow_data;

  always_ff @(posedge ring_clk) begin
    if (done && !head_write) begin
      shadow_kind <= result_kind;
      shadow_addr <= result_addr;
      shadow_data <= result_data;
    end
  end

  // FORWARDING
  logic [15:0] out_next;

  always_comb begin
    out_next = ring_in_data;
    if (header) begin
      out_next[15:12] = ring_in_data[15:12] - 4'd1;
      out_next[11] = ring_in_data[11] | take;
    end else if (frame_return && (position >= 3'd1) && (position <= 3'd5)) begin
      // Decided at the header, so a reset that arrives within the frame
      // cannot leave its payload half replaced.
      if (!snap_valid) begin
        out_next = '0;
      end else begin
        case (position)
          3'd1: out_next = {1'b1, 5'b0, shadow_kind, shadow_addr};
          3'd2: out_next = shadow_data[15:0];
          3'd3: out_next = shadow_data[31:16];
          3'd4: out_next = shadow_data[47:32];
          default: out_next = shadow_data[63:48];
        endcase
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_data <= out_next;
  end

endmodule
