// Decision between the lanes' candidates and the decision record port.
module rdoq_compare
  import rdoq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // reports from the lanes
  input  logic [LANES-1:0]     rep_valid,
  output logic [LANES-1:0]     rep_ready,
  input  logic [LANES*48-1:0]  rep_cost,
  input  logic [LANES*7-1:0]   rep_eob,
  input  logic [LANES*16-1:0]  rep_eob_level,
  input  logic [LANES-1:0]     rep_slot,
  // The reciprocals in the upper half of each step word are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*64-1:0]  rep_step,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES*4-1:0]   rep_type,
  input  logic [LANES-1:0]     rep_size,
  output logic [2*LANES-1:0]   slot_release,     // lane i, level slot s at bit 2i+s

  // winner to the output stage
  output logic                 win_valid,
  input  logic                 win_take,
  output logic [LANE_BITS-1:0] win_lane,
  output logic                 win_slot,
  output logic [6:0]           win_eob,
  output logic [15:0]          win_eob_level,
  output logic [31:0]          win_step,        // DC and AC steps
  output logic                 win_size,

  // decision port
  output logic                 dec_valid,
  input  logic                 dec_ready,
  output logic [47:0]          dec_record,

  // admission
  output logic                 push_wait        // a decided record found no room
);

  localparam int LEVELS = $clog2(LANES);
  localparam int NODES = 1 << LEVELS;

  // COST TREE
  // Each node keeps the lower lane unless the upper one is strictly cheaper.
  logic [47:0]            node_cost [LEVELS+1][NODES];
  logic [LANE_BITS-1:0]   node_lane [LEVELS+1][NODES];
  logic                   node_used [LEVELS+1][NODES];
  logic [LANES-1:0]       tree_pick;

  always_comb begin
    for (int k = 0; k < NODES; k++) begin
      node_used[0][k] = (k < LANES);
      node_lane[0][k] = LANE_BITS'(k);
      node_cost[0][k] = (k < LANES) ? rep_cost[48*(k % LANES) +: 48] : '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int k = 0; k < NODES; k++) begin
        node_used[level][k] = 1'b0;
        node_lane[level][k] = '0;
        node_cost[level][k] = '0;
      end
      for (int k = 0; k < (NODES >> level); k++) begin
        node_used[level][k] = node_used[level-1][2*k];
        if (node_used[level-1][2*k+1] && (node_cost[level-1][2*k+1] < node_cost[level-1][2*k])) begin
          node_lane[level][k] = node_lane[level-1][2*k+1];
          node_cost[level][k] = node_cost[level-1][2*k+1];
        end else begin
          node_lane[level][k] = node_lane[level-1][2*k];
          node_cost[level][k] = node_cost[level-1][2*k];
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      tree_pick[i] = (node_lane[LEVELS][0] == LANE_BITS'(i));
    end
  end

  // DECISION
  // The lanes hold their reports until rep_ready, so only the winning lane
  // is registered and its fields are read in place until the record is
  // pushed.
  logic             decided;
  logic             push;
  logic [LANES-1:0] best;           // one-hot winning lane

  always_ff @(posedge clk) begin
    if (rst) begin
      decided <= 1'b0;
    end else if (push) begin
      decided <= 1'b0;
    end else if (&rep_valid) begin
      decided <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!decided) begin
      best <= tree_pick;
    end
  end

  // WINNER FIELDS
  logic [47:0]          best_cost;
  logic [3:0]           best_type;
  logic [LANE_BITS-1:0] best_lane;
  logic                 best_slot;
  logic [6:0]           best_eob;
  logic [15:0]          best_eob_level;
  logic [31:0]          best_step;
  logic                 best_size;

  always_comb begin
    best_cost = '0;
    best_type = '0;
    best_lane = '0;
    best_slot = 1'b0;
    best_eob = '0;
    best_eob_level = '0;
    best_step = '0;
    best_size = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (best[i]) begin
        best_cost |= rep_cost[48*i +: 48];
        best_type |= rep_type[4*i +: 4];
        best_lane |= LANE_BITS'(i);
        best_slot |= rep_slot[i];
        best_eob |= rep_eob[7*i +: 7];
        best_eob_level |= rep_eob_level[16*i +: 16];
        best_step |= rep_step[64*i +: 32];
        best_size |= rep_size[i];
      end
    end
  end

  // WINNER QUEUE
  // Two winners wait here for the output stage, so the lanes get their
  // reports back as soon as the record is pushed and the next block's walk
  // need not wait for the previous block's output.
  localparam int ENTRY = LANE_BITS + 1 + 7 + 16 + 32 + 1;

  logic [ENTRY-1:0] queue_entry0;
  logic [ENTRY-1:0] queue_entry1;
  logic [ENTRY-1:0] queue_head;
  logic [1:0]       queue_count;
  logic             dec_room;
  logic             entry0_clk;
  logic             entry1_clk;

  assign push = decided & dec_room & (queue_count != 2'd2);
  assign rep_ready = {LANES{push}};
  logic queue_rd_ptr;
  logic queue_wr_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_rd_ptr <= 1'b0;
      queue_wr_ptr <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, win_take};
      if (push) begin
        queue_wr_ptr <= ~queue_wr_ptr;
      end
      if (win_take) begin
        queue_rd_ptr <= ~queue_rd_ptr;
      end
    end
  end

  rdoq_clock_gate u_entry0_gate (
    .clk     (clk),
    .en      (push & ~queue_wr_ptr),
    .test_en (scan_en),
    .gclk    (entry0_clk)
  );

  rdoq_clock_gate u_entry1_gate (
    .clk     (clk),
    .en      (push & queue_wr_ptr),
    .test_en (scan_en),
    .gclk    (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    queue_entry0 <= {best_lane, best_slot, best_eob, best_eob_level, best_step, best_size};
  end

  always_ff @(posedge entry1_clk) begin
    queue_entry1 <= {best_lane, best_slot, best_eob, best_eob_level, best_step, best_size};
  end

  assign queue_head = queue_rd_ptr ? queue_entry1 : queue_entry0;
  assign win_valid = (queue_count != 2'd0);
  assign {win_lane, win_slot, win_eob, win_eob_level, win_step, win_size} = queue_head;

  // The losers' slots are freed once their reports are released.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_release <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        slot_release[2*i]   <= push & !best[i] & !rep_slot[i];
        slot_release[2*i+1] <= push & !best[i] & rep_slot[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_wait <= 1'b0;
    end else begin
      push_wait <= decided & !push;
    end
  end

  // RECORD
  logic [47:0] record;

  assign record = {best_type, 3'(best_lane), best_size, best_eob, cost_float(best_cost)};

  // DECISION SKID BUFFER
  logic        dec_load;
  logic        skid_valid;
  logic [47:0] skid_record;

  assign dec_room = !skid_valid;
  assign dec_load = !dec_valid | dec_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (dec_load) begin
        dec_valid <= skid_valid | push;
      end
      if (dec_load) begin
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // dec_ready reaches the port gate through one cell.
  logic port_clk;
  logic skid_clk;

  rdoq_clock_gate u_port_gate (
    .clk     (clk),
    .en      (dec_load & (skid_valid | push)),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  rdoq_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (push),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    dec_record <= skid_valid ? skid_record : record;
  end

  always_ff @(posedge skid_clk) begin
    skid_record <= record;
  end

endmodule
