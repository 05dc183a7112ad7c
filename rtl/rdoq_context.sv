// Scan walk of one lane: positions, hard levels, level map, contexts and rate requests.
module rdoq_context (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // coefficient slots
  input  logic [1:0]        cs_valid,
  input  logic [47:0]       cs_written,
  input  logic [1:0]        cs_size,
  input  logic [1:0]        cs_plane,
  input  logic [7:0]        cs_type,
  input  logic [31:0]       cs_lambda,
  input  logic [127:0]      cs_step,
  output logic              cs_release,
  output logic              cs_release_slot,

  // level slots and report
  input  logic [1:0]        slot_free,
  output logic              walk_start,
  output logic              walk_slot,
  input  logic              report_done,       // the pending report was taken

  // scan table port
  input  logic              table_busy,        // ring access this cycle
  output logic              table_rd,
  output logic [5:0]        table_addr,
  input  logic [19:0]       table_rdata,

  // coefficient buffer read port
  output logic              coef_rd,
  output logic [5:0]        coef_addr,
  input  logic [56:0]       coef_rdata,

  // rate request
  output logic              rate_req,
  output logic [7:0]        rate_addr,
  input  logic              rate_gnt,

  // entries to the trellis, in the cycle they leave the request stage
  output logic              entry_valid,
  output logic              entry_kept,        // index below the hard EOB
  output logic              entry_first,       // index E-1
  output logic              entry_slot,
  output logic [5:0]        entry_index,
  output logic [17:0]       entry_mag,
  output logic              entry_sign,
  output logic [14:0]       entry_level,

  // block descriptors by level slot
  output logic [1:0]        block_size,
  output logic [1:0]        block_plane,
  output logic [1:0][3:0]   block_type,
  output logic [1:0][15:0]  block_lambda,
  output logic [1:0][31:0]  block_step         // DC and AC steps
);

  localparam logic [1:0] CLASS_2D = 2'd0;
  localparam logic [1:0] CLASS_VER = 2'd1;
  localparam logic [1:0] CLASS_HOR = 2'd2;

  function automatic logic [1:0] scan_class(input logic [3:0] t);
    if (t < 4'd10) begin
      return CLASS_2D;
    end
    return t[0] ? CLASS_HOR : CLASS_VER;
  endfunction

  // STALL
  // A lost grant freezes every stage of the walk; each stage's data
  // registers sit behind one clock gate.
  logic        request_valid;
  logic        request_need;
  logic        request_clk;
  logic        hold;

  assign hold = request_valid & request_need & ~rate_gnt;

  // BLOCK DESCRIPTORS
  logic [1:0]        size_q;
  logic [1:0]        plane_q;
  logic [1:0][3:0]   type_q;
  logic [1:0][15:0]  lambda_q;
  logic [1:0][31:0]  step_q;

  // WALK CONTROL
  logic        walk_active;
  logic        walk_next;
  logic        walk_current;
  logic [5:0]  walk_index;
  logic        report_busy;
  logic        issue;
  logic        start;
  logic        table_valid;
  logic        table_move;
  logic        index_open;

  // Index 0 waits while an earlier block's report is pending, so the
  // trellis needs one set of result registers only.
  assign index_open = (walk_index != 6'd0) | ~report_busy;
  assign issue = walk_active & ~table_busy & ~hold & (~table_valid | table_move) & index_open;
  assign start = cs_valid[walk_next] & slot_free[walk_next] & (~walk_active | (issue & (walk_index == 6'd0)));

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_next <= 1'b0;
    end else if (start) begin
      walk_active <= 1'b1;
      walk_next <= ~walk_next;
    end else if (issue & (walk_index == 6'd0)) begin
      walk_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_busy <= 1'b0;
    end else if (issue & (walk_index == 6'd0)) begin
      report_busy <= 1'b1;
    end else if (report_done) begin
      report_busy <= 1'b0;
    end
  end

  // The table stage's index and slot share this gate.
  logic walk_clk;

  rdoq_clock_gate u_walk_gate (
    .clk     (clk),
    .en      (start | issue),
    .test_en (scan_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (start) begin
      walk_current <= walk_next;
      walk_index <= cs_size[walk_next] ? 6'd63 : 6'd15;
    end else begin
      walk_index <= walk_index - 6'd1;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : gen_desc
    logic        desc_clk;
    logic        size;
    logic        plane;
    logic [3:0]  kind;
    logic [15:0] lambda;
    logic [31:0] step;

    rdoq_clock_gate u_gate (
      .clk     (clk),
      .en      (start & (walk_next == 1'(s))),
      .test_en (scan_en),
      .gclk    (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      size <= cs_size[s];
      plane <= cs_plane[s];
      kind <= cs_type[4*s +: 4];
      lambda <= cs_lambda[16*s +: 16];
      step <= cs_step[64*s +: 32];
    end

    assign size_q[s] = size;
    assign plane_q[s] = plane;
    assign type_q[s] = kind;
    assign lambda_q[s] = lambda;
    assign step_q[s] = step;
  end

  assign walk_start = start;
  assign walk_slot = walk_next;
  assign table_rd = issue;
  assign table_addr = walk_index;

  // POSITION
  // Table data is valid only in the cycle after the read, so a stage that
  // cannot move keeps the decoded position.
  logic        table_held;
  logic [5:0]  table_index;
  logic        table_slot;
  logic [2:0]  held_row;
  logic [2:0]  held_col;
  logic [4:0]  held_offset;
  logic [1:0]  table_class;
  logic        table_size;
  logic [2:0]  read_row;
  logic [2:0]  read_col;
  logic [4:0]  read_offset;
  logic [2:0]  index_high;
  logic [2:0]  index_low;
  logic [2:0]  pos_row;
  logic [2:0]  pos_col;
  logic [4:0]  pos_offset;
  logic [1:0]  row_third;
  logic [1:0]  row_rest;
  logic [4:0]  pos_word;
  logic        written;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
      table_held <= 1'b0;
    end else begin
      if (issue) begin
        table_valid <= 1'b1;
      end else if (table_move) begin
        table_valid <= 1'b0;
      end
      if (issue) begin
        table_held <= 1'b0;
      end else if (table_valid & ~table_move) begin
        table_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge walk_clk) begin
    if (issue) begin
      table_index <= walk_index;
      table_slot <= walk_current;
    end
  end

  always_comb begin
    table_class = scan_class(type_q[table_slot]);
    table_size = size_q[table_slot];
    index_high = table_size ? table_index[5:3] : {1'b0, table_index[3:2]};
    index_low = table_size ? table_index[2:0] : {1'b0, table_index[1:0]};
    read_offset = '0;
    if (table_class == CLASS_2D) begin
      if (table_size) begin
        read_row = table_rdata[5:3];
        read_col = table_rdata[2:0];
        read_offset = table_rdata[10:6];
      end else begin
        read_row = {1'b0, table_rdata[14:13]};
        read_col = {1'b0, table_rdata[12:11]};
        read_offset = table_rdata[19:15];
      end
    end else if (table_class == CLASS_VER) begin
      read_row = index_high;
      read_col = index_low;
    end else begin
      read_row = index_low;
      read_col = index_high;
    end
  end

  logic held_clk;

  rdoq_clock_gate u_held_gate (
    .clk     (clk),
    .en      (table_valid & ~table_held & ~table_move),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_row <= read_row;
    held_col <= read_col;
    held_offset <= read_offset;
  end

  always_comb begin
    pos_row = table_held ? held_row : read_row;
    pos_col = table_held ? held_col : read_col;
    pos_offset = table_held ? held_offset : read_offset;
    case (pos_row)
      3'd0, 3'd1, 3'd2: row_third = 2'd0;
      3'd3, 3'd4, 3'd5: row_third = 2'd1;
      default: row_third = 2'd2;
    endcase
    case (pos_row)
      3'd0, 3'd3, 3'd6: row_rest = 2'd0;
      3'd1, 3'd4, 3'd7: row_rest = 2'd1;
      default: row_rest = 2'd2;
    endcase
    if (table_size) begin
      pos_word = {2'd0, pos_col} + {1'b0, pos_col, 1'b0} + {3'd0, row_third};
    end else begin
      pos_word = {1'b0, pos_col, 1'b0} + {3'd0, row_third};
    end
  end

  // COEFFICIENT READ
  assign written = table_slot ? cs_written[6'd24 + {1'b0, pos_word}] : cs_written[{1'b0, pos_word}];
  assign table_move = table_valid & ~hold & written;
  assign coef_rd = table_move;
  assign coef_addr = {table_slot, pos_word};

  logic        read_valid;
  logic        read_fresh;
  logic [5:0]  read_index;
  logic        read_slot;
  logic [2:0]  read_pos_row;
  logic [2:0]  read_pos_col;
  logic [4:0]  read_pos_offset;
  logic [1:0]  read_rest;
  logic        read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_fresh <= 1'b0;
    end else begin
      if (~hold) begin
        read_valid <= table_move;
      end
      read_fresh <= table_move;
    end
  end

  rdoq_clock_gate u_read_gate (
    .clk     (clk),
    .en      (table_move),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_index <= table_index;
    read_slot <= table_slot;
    read_pos_row <= pos_row;
    read_pos_col <= pos_col;
    read_pos_offset <= pos_offset;
    read_rest <= row_rest;
  end

  // RECORD
  // The buffer's read data, like the table's, is kept when the stage is held
  // in its first cycle.
  logic        record_held;
  logic [18:0] held_record;
  logic [18:0] fresh_record;
  logic [18:0] record;

  always_comb begin
    case (read_rest)
      2'd0: fresh_record = coef_rdata[18:0];
      2'd1: fresh_record = coef_rdata[37:19];
      default: fresh_record = coef_rdata[56:38];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_held <= 1'b0;
    end else if (table_move) begin
      record_held <= 1'b0;
    end else if (read_fresh & hold) begin
      record_held <= 1'b1;
    end
  end

  logic record_clk;

  rdoq_clock_gate u_record_gate (
    .clk     (clk),
    .en      (read_fresh & hold),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    held_record <= fresh_record;
  end

  assign record = record_held ? held_record : fresh_record;

  logic        mag_valid;
  logic [5:0]  mag_index;
  logic        mag_slot;
  logic [2:0]  mag_row;
  logic [2:0]  mag_col;
  logic [4:0]  mag_offset;
  logic [17:0] mag_value;
  logic        mag_sign;
  logic        mag_clk;
  logic        prod_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      mag_valid <= 1'b0;
    end else if (~hold) begin
      mag_valid <= read_valid;
    end
  end

  rdoq_clock_gate u_mag_gate (
    .clk     (clk),
    .en      (read_valid & ~hold),
    .test_en (scan_en),
    .gclk    (mag_clk)
  );

  always_ff @(posedge mag_clk) begin
    mag_index <= read_index;
    mag_slot <= read_slot;
    mag_row <= read_pos_row;
    mag_col <= read_pos_col;
    mag_offset <= read_pos_offset;
    mag_value <= record[17:0];
    mag_sign <= record[18];
  end

  // The slot is given back once its index 0 has read its reciprocal.
  always_ff @(posedge clk) begin
    if (rst) begin
      cs_release <= 1'b0;
    end else begin
      cs_release <= mag_valid & ~hold & (mag_index == 6'd0);
    end
  end

  always_ff @(posedge prod_clk) begin
    cs_release_slot <= mag_slot;
  end

  // QUANTIZER PRODUCTS
  // Bits 7:0 of the low product never carry into the level, and a high
  // product of 2^23 or more saturates it.
  logic        prod_valid;
  logic [5:0]  prod_index;
  logic        prod_slot;
  logic [2:0]  prod_row;
  logic [2:0]  prod_col;
  logic [4:0]  prod_offset;
  logic [17:0] prod_mag;
  logic        prod_sign;
  logic [17:0] prod_low;
  logic [22:0] prod_high;
  logic        prod_over;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] scaled_low;     // bits 7:0 dropped
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0] scaled_high;
  logic [15:0] recip;

  assign recip = cs_step[64*mag_slot + ((mag_index == 6'd0) ? 32 : 48) +: 16];
  assign scaled_low = mag_value * recip[7:0];
  assign scaled_high = mag_value * recip[15:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      prod_valid <= 1'b0;
    end else if (~hold) begin
      prod_valid <= mag_valid;
    end
  end

  rdoq_clock_gate u_prod_gate (
    .clk     (clk),
    .en      (mag_valid & ~hold),
    .test_en (scan_en),
    .gclk    (prod_clk)
  );

  always_ff @(posedge prod_clk) begin
    prod_index <= mag_index;
    prod_slot <= mag_slot;
    prod_row <= mag_row;
    prod_col <= mag_col;
    prod_offset <= mag_offset;
    prod_mag <= mag_value;
    prod_sign <= mag_sign;
    prod_low <= scaled_low[25:8];
    prod_high <= scaled_high[22:0];
    prod_over <= scaled_high[25:23] != 3'd0;
  end

  // HARD LEVEL
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] rounded;        // bits 7:0 are below the level
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] level;
  logic [1:0]  clipped;

  assign rounded = {6'd0, prod_low} + {1'b0, prod_high} + 24'd128;
  assign level = (prod_over | rounded[23]) ? 15'h7fff : rounded[22:8];
  assign clipped = (level[14:2] != 13'd0) ? 2'd3 : level[1:0];

  // LEVEL MAP
  // An index writes its position in the cycle it leaves this stage, before
  // the next index reads its neighbours here, so no bypass is needed. The map
  // and the EOB flag load with the request stage, on its gate, which reset
  // also opens. Index 0 and reset clear the map instead of writing it, so a
  // neighbour that the next walk has not reached yet reads 0, never a level
  // of an earlier block.
  logic [7:0][7:0][1:0] level_map;

  always_ff @(posedge request_clk) begin
    if (rst | (prod_index == 6'd0)) begin
      level_map <= '0;
    end else begin
      level_map[prod_row][prod_col] <= clipped;
    end
  end

  // NEIGHBOURS
  logic [1:0]  prod_class;
  logic [3:0]  limit;
  logic [4:0][3:0] near_row;
  logic [4:0][3:0] near_col;
  logic [4:0][1:0] near;

  always_comb begin
    prod_class = scan_class(type_q[prod_slot]);
    limit = size_q[prod_slot] ? 4'd8 : 4'd4;
    near_row[0] = {1'b0, prod_row};
    near_col[0] = {1'b0, prod_col} + 4'd1;
    near_row[1] = {1'b0, prod_row} + 4'd1;
    near_col[1] = {1'b0, prod_col};
    case (prod_class)
      CLASS_VER: begin
        near_row[2] = {1'b0, prod_row} + 4'd2;
        near_col[2] = {1'b0, prod_col};
        near_row[3] = {1'b0, prod_row} + 4'd3;
        near_col[3] = {1'b0, prod_col};
        near_row[4] = {1'b0, prod_row} + 4'd4;
        near_col[4] = {1'b0, prod_col};
      end
      CLASS_HOR: begin
        near_row[2] = {1'b0, prod_row};
        near_col[2] = {1'b0, prod_col} + 4'd2;
        near_row[3] = {1'b0, prod_row};
        near_col[3] = {1'b0, prod_col} + 4'd3;
        near_row[4] = {1'b0, prod_row};
        near_col[4] = {1'b0, prod_col} + 4'd4;
      end
      default: begin
        near_row[2] = {1'b0, prod_row} + 4'd1;
        near_col[2] = {1'b0, prod_col} + 4'd1;
        near_row[3] = {1'b0, prod_row};
        near_col[3] = {1'b0, prod_col} + 4'd2;
        near_row[4] = {1'b0, prod_row} + 4'd2;
        near_col[4] = {1'b0, prod_col};
      end
    endcase
    for (int k = 0; k < 5; k++) begin
      if ((near_row[k] < limit) && (near_col[k] < limit)) begin
        near[k] = level_map[near_row[k][2:0]][near_col[k][2:0]];
      end else begin
        near[k] = 2'd0;
      end
    end
  end

  // CONTEXT
  logic [3:0]  magnitude;
  logic [2:0]  base;
  logic [2:0]  band_pos;
  logic [5:0]  band;
  logic [5:0]  rate_context;

  always_comb begin
    magnitude = {2'd0, near[0]} + {2'd0, near[1]} + {2'd0, near[2]} + {2'd0, near[3]} + {2'd0, near[4]};
    base = (magnitude > 4'd6) ? 3'd4 : 3'((magnitude + 4'd1) >> 1);
    band_pos = (prod_class == CLASS_HOR) ? prod_col : prod_row;
    case (band_pos)
      3'd0: band = 6'd26;
      3'd1: band = 6'd31;
      default: band = 6'd36;
    endcase
    if (prod_class != CLASS_2D) begin
      rate_context = band + {3'd0, base};
    end else if (prod_index == 6'd0) begin
      rate_context = 6'd0;
    end else begin
      rate_context = {1'b0, prod_offset} + {3'd0, base};
    end
  end

  // HARD EOB
  // Every index goes on to the trellis for the sum of squares; only those
  // below the hard EOB ask for a rate word.
  logic        found;
  logic        block_top;
  logic        found_before;
  logic        hit;
  logic        kept;

  assign block_top = prod_index == (size_q[prod_slot] ? 6'd63 : 6'd15);
  assign found_before = found & ~block_top;
  assign hit = level != 15'd0;
  assign kept = found_before | hit;

  always_ff @(posedge request_clk) begin
    found <= kept;
  end

  // RATE REQUEST
  logic        request_first;
  logic [7:0]  request_addr;
  logic [5:0]  request_index;
  logic        request_slot;
  logic [17:0] request_mag;
  logic        request_sign;
  logic [14:0] request_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_need <= 1'b0;
    end else if (~hold) begin
      request_valid <= prod_valid;
      request_need <= prod_valid & kept;
    end
  end

  rdoq_clock_gate u_request_gate (
    .clk     (clk),
    .en      ((prod_valid & ~hold) | rst),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_first <= hit & ~found_before;
    request_addr <= {size_q[prod_slot], plane_q[prod_slot], rate_context};
    request_index <= prod_index;
    request_slot <= prod_slot;
    request_mag <= prod_mag;
    request_sign <= prod_sign;
    request_level <= level;
  end

  assign rate_req = request_need;
  assign rate_addr = request_addr;
  assign entry_valid = request_valid & ~hold;
  assign entry_kept = request_need;
  assign entry_first = request_first;
  assign entry_slot = request_slot;
  assign entry_index = request_index;
  assign entry_mag = request_mag;
  assign entry_sign = request_sign;
  assign entry_level = request_level;

  // DESCRIPTORS OUT
  assign block_size = size_q;
  assign block_plane = plane_q;
  assign block_type = type_q;
  assign block_lambda = lambda_q;
  assign block_step = step_q;

endmodule
