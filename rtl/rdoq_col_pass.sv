// Column pass: stages the rows of a block and issues its columns to the kernel, last column first.
module rdoq_col_pass (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   slot_busy,
  input  logic [9:0]   slot_landed,
  input  logic [1:0]   slot_size,
  input  logic [7:0]   slot_type,
  output logic         slot_done,
  output logic         slot_done_index,
  input  logic         result_valid,   // a row leaves the kernel this cycle
  input  logic         result_slot,
  input  logic [2:0]   result_row,
  input  logic [63:0]  result_low,     // its row words, tile 0 and tile 1
  input  logic [63:0]  result_high,
  input  logic [1:0]   coef_free,
  output logic         alloc,
  output logic         alloc_slot,
  output logic         tr_req,
  output logic [5:0]   tr_addr,
  input  logic         tr_gnt,
  input  logic [63:0]  tr_rdata,
  output logic         col_req,
  output logic [1:0]   col_kind,
  output logic         col_size,
  output logic         col_flip,
  output logic [5:0]   col_tag,
  output logic [127:0] col_data,
  input  logic         col_gnt,
  output logic         column_done      // the block's last column went to the kernel
);

  // BLOCK STATE
  logic       active;
  logic       slot;
  logic       next_slot;
  logic       size;
  logic [3:0] type_v;
  logic       second;         // issuing tile 0 of an 8x8 block
  logic [1:0] column;
  logic [1:0] gap;
  logic [3:0] first_row;      // rows of tile 1 (or of a 4x4 block) staged or in flight
  logic [3:0] second_row;     // rows of tile 0 staged or in flight
  logic [3:0] rows;
  logic [4:0] landed;

  always_comb begin
    alloc      = !active && slot_busy[next_slot] && coef_free[next_slot];
    alloc_slot = next_slot;
    rows       = size ? 4'd8 : 4'd4;
    landed     = slot ? slot_landed[9:5] : slot_landed[4:0];
  end

  // STAGING READS AND KERNEL CAPTURE
  // Tile 1 goes ahead of tile 0. A row is read back from the transpose buffer once its word has
  // landed there, unless it was taken straight from the kernel when it was the next one wanted. The
  // tile takes one row a cycle, so a read that returns wins over a capture.
  logic       data_valid;
  logic       data_second;
  logic [2:0] data_row;
  logic       data_first;
  logic       transposed;
  logic       result_match;
  logic       first_landed;
  logic       read_first;
  logic       first_go;
  logic [3:0] first_next;
  logic       capture_first;
  logic       forward;
  logic       first_ready;
  logic       second_ready;
  logic       issue;

  always_comb begin
    data_first   = data_valid && !data_second;
    transposed   = data_valid && data_second;
    result_match = active && result_valid && result_slot == slot;
    if (size) begin
      first_landed = landed >= {first_row, 1'b0} + 5'd1;
    end else begin
      first_landed = landed >= 5'(first_row) + 5'd1;
    end
    read_first    = active && first_row != rows && first_landed;
    first_go      = read_first && tr_gnt;
    first_next    = first_row + 4'(first_go);
    capture_first = result_match && first_next != rows && result_row == first_next[2:0] && !data_first;
    // The last row may go to the kernel in the cycle it is captured.
    forward       = capture_first && first_row == rows - 4'd1;
    first_ready   = (first_row == rows && !data_first) || forward;
    second_ready  = second_row == 4'd8 && !transposed;
    col_req       = active && gap == 2'd0 && (second ? second_ready : first_ready);
    issue         = col_req && col_gnt;
  end

  // Tile 0 goes into the positions that the columns of tile 1 leave, two rows to a position:
  // rows 0 and 1 once column 7 has gone, up to rows 6 and 7 once column 4 has gone. A row may be
  // read in the cycle its position is issued, because its word lands a cycle later.
  logic second_landed;
  logic second_room;
  logic read_second;
  logic second_go;

  always_comb begin
    second_landed = landed >= {second_row, 1'b0} + 5'd2;
    second_room   = second || column > second_row[2:1] || (issue && column == second_row[2:1]);
    read_second   = active && size && second_row != 4'd8 && second_room && second_landed;
    second_go     = read_second && !read_first && tr_gnt;
  end

  assign tr_req  = read_first || read_second;
  assign tr_addr = {1'b0, slot, read_first ? first_row[2:0] : second_row[2:0], read_first && size};

  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      next_slot  <= 1'b0;
      gap        <= '0;
      data_valid <= 1'b0;
    end else begin
      if (alloc) begin
        active    <= 1'b1;
        next_slot <= ~next_slot;
      end else if (issue && column == 2'd3 && (second || !size)) begin
        active <= 1'b0;
      end
      if (issue) begin
        gap <= size ? 2'd2 : 2'd1;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      data_valid <= first_go || second_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_done <= 1'b0;
    end else begin
      column_done <= issue && column == 2'd3 && (second || !size);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      slot       <= next_slot;
      size       <= slot_size[next_slot];
      type_v     <= slot_type[4*next_slot +: 4];
      second     <= 1'b0;
      column     <= '0;
      first_row  <= '0;
      second_row <= '0;
    end else begin
      if (issue && column == 2'd3) begin
        second <= 1'b1;
      end
      if (issue) begin
        column <= column + 2'd1;
      end
      first_row  <= first_next + 4'(capture_first);
      second_row <= second_row + 4'(second_go);
    end
    data_second <= !read_first;
    data_row    <= read_first ? first_row[2:0] : second_row[2:0];
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $isunknown({forward, column, second})) !forward || (column == 2'd0 && !second));

  // ROW SLOT RETURN
  // The row slot goes back only once its last word is written as well, because the row pass
  // counts landed words per slot and a new block would restart that count.
  logic       staged;
  logic       marked;
  logic [1:0] waiting;
  logic [1:0] complete;

  always_comb begin
    staged = active && !marked && first_row == rows && (!size || second_row == 4'd8);
    for (int s = 0; s < 2; s++) begin
      complete[s] = waiting[s] && slot_landed[5*s +: 5] == (slot_size[s] ? 5'd16 : 5'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marked    <= 1'b0;
      waiting   <= '0;
      slot_done <= 1'b0;
    end else begin
      if (alloc) begin
        marked <= 1'b0;
      end else if (staged) begin
        marked <= 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        if (staged && slot == 1'(s)) begin
          waiting[s] <= 1'b1;
        end else if (complete[s] && (s == 0 || !complete[0])) begin
          waiting[s] <= 1'b0;
        end
      end
      slot_done <= |complete;
    end
    slot_done_index <= !complete[0];
  end

  // STAGING TILE
  // Entry (r, p) holds row r at position p for tile 1 and for 4x4 blocks. For tile 0 it holds row
  // 2(3-p) + r/4 at position r mod 4.
  logic [63:0] row_word;
  logic [15:0] entry [8][4];

  assign row_word = capture_first ? (size ? result_high : result_low) : tr_rdata;

  for (genvar r = 0; r < 8; r++) begin : gen_row
    for (genvar p = 0; p < 4; p++) begin : gen_position
      logic        load;
      logic        gclk;
      logic [15:0] data;

      assign load = (data_first && data_row == 3'(r)) || (capture_first && result_row == 3'(r))
                  || (transposed && data_row == 3'(2 * (3 - p) + r / 4));

      rdoq_clock_gate u_gate (
        .clk     (clk),
        .en      (load),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        data <= transposed ? tr_rdata[16*(r%4) +: 16] : row_word[16*p +: 16];
      end

      assign entry[r][p] = data;
    end
  end

  // COLUMN ISSUE
  // Rows 4 to 7 of a 4x4 column are left as they are; the kernel clears them.
  logic [1:0] position;

  always_comb begin
    case (type_v)
      4'd0, 4'd2, 4'd5, 4'd10: col_kind = 2'd0;
      4'd9, 4'd11, 4'd13, 4'd15: col_kind = 2'd2;
      default: col_kind = 2'd1;
    endcase
    col_flip = (type_v == 4'd4) || (type_v == 4'd6) || (type_v == 4'd8) || (type_v == 4'd14);
    col_size = size;
    position = 2'd3 - column;
    col_tag  = {1'b0, size, slot, size && !second, position};
    for (int r = 0; r < 8; r++) begin
      if (second) begin
        col_data[16*r +: 16] = entry[4*(r%2) + int'(position)][3 - r/2];
      end else begin
        col_data[16*r +: 16] = entry[r][position];
      end
    end
    // A forwarded row always feeds the first column, position 3.
    if (forward && size) begin
      col_data[16*7 +: 16] = result_high[63:48];
    end
    if (forward && !size) begin
      col_data[16*3 +: 16] = result_low[63:48];
    end
  end

endmodule
