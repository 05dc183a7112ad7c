// Core side of the ring: configuration registers and table accesses.
module rdoq_config
  import rdoq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,             // core reset
  input  logic               ring_core_rst,   // ring reset, synchronized into clk
  input  logic               scan_en,

  // handshake with the ring node
  input  logic               req_toggle,      // from the ring clock domain
  output logic               ack_toggle,
  input  logic               head_write,
  input  logic [1:0]         head_kind,
  input  logic [7:0]         head_addr,
  input  logic [63:0]        head_data,
  output logic [1:0]         result_kind,
  output logic [7:0]         result_addr,
  output logic [63:0]        result_data,

  // configuration to the lanes
  output logic [28*16-1:0]   cfg_eob_cost,
  output logic [8*16-1:0]    cfg_skip_cost,
  output logic [2*16-1:0]    cfg_over_cost,

  // rate banks of both copies, read from copy A
  output logic               bank_wr,
  output logic               bank_rd,
  output logic [3:0]         bank_mask,
  output logic [7:0]         bank_addr,
  output logic [63:0]        bank_wdata,
  input  logic [63:0]        bank_rdata,

  // scan tables, written in every lane and read from lane 0
  output logic               scan_wr,
  output logic               scan_rd,
  output logic [5:0]         scan_addr,
  output logic [27:0]        scan_wdata,
  input  logic [27:0]        scan_rdata
);

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_SCAN = 2'd1;
  localparam logic [1:0] KIND_RATE = 2'd2;
  localparam logic [15:0] IDENTITY = {8'hD5, 4'h0, 4'(LANES)};

  // REQUEST CAPTURE
  logic        req_sync;
  logic        op_pending;
  logic        op_capture;
  logic        op_clk;
  logic        op_write;
  logic [1:0]  op_kind;
  logic [7:0]  op_addr;
  logic [63:0] op_data;

  rdoq_sync u_req_sync (
    .clk (clk),
    .rst (ring_core_rst),
    .d   (req_toggle),
    .q   (req_sync)
  );

  // The ring holds its FIFO head while the request is outstanding, so the
  // head is sampled once the synchronized toggle shows a new request.
  assign op_capture = (req_sync != ack_toggle) & !op_pending;

  rdoq_clock_gate u_op_gate (
    .clk     (clk),
    .en      (op_capture),
    .test_en (scan_en),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_write <= head_write;
    op_kind <= head_kind;
    op_addr <= head_addr;
    op_data <= head_data;
  end

  // OPERATION SEQUENCE
  // The handshake state is cleared only by the ring reset, so operations
  // taken before a core reset wait for its end and are then performed.
  // Table accesses are acknowledged only after a cycle without core reset.
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    CAPTURE
  } phase_t;

  phase_t phase;
  logic   start;
  logic   table_op;
  logic   finish;
  logic   read_done;
  logic   config_read;

  assign start = op_pending & !rst & (phase == IDLE);
  assign table_op = (op_kind != KIND_CONFIG);
  assign config_read = start & !table_op & !op_write;
  assign read_done = (phase == CAPTURE) & !rst;
  assign finish = (start & !table_op)
                | ((phase == ACCESS) & !rst & op_write)
                | read_done;

  always_ff @(posedge clk) begin
    if (ring_core_rst) begin
      op_pending <= 1'b0;
      ack_toggle <= 1'b0;
      phase <= IDLE;
      bank_wr <= 1'b0;
      bank_rd <= 1'b0;
      scan_wr <= 1'b0;
      scan_rd <= 1'b0;
    end else begin
      if (op_capture) begin
        op_pending <= 1'b1;
      end else if (finish) begin
        op_pending <= 1'b0;
        ack_toggle <= !ack_toggle;
      end

      case (phase)
        IDLE: begin
          if (start && table_op) begin
            phase <= ACCESS;
          end
        end
        ACCESS: begin
          if (rst || op_write) begin
            phase <= IDLE;
          end else begin
            phase <= CAPTURE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase

      bank_wr <= start & table_op & (op_kind != KIND_SCAN) & op_write;
      bank_rd <= start & table_op & (op_kind != KIND_SCAN) & !op_write;
      scan_wr <= start & (op_kind == KIND_SCAN) & op_write;
      scan_rd <= start & (op_kind == KIND_SCAN) & !op_write;
    end
  end

  // TABLE ADDRESSES
  always_comb begin
    if (op_kind == KIND_RATE) begin
      bank_addr = {1'b0, op_addr[1], op_addr[7:6], op_addr[5:2]};
      bank_mask = 4'b0001 << op_addr[1:0];
      if (op_write) begin
        bank_mask = bank_mask | (4'b0001 << (op_addr[1:0] ^ 2'd2));
      end
    end else begin
      bank_addr = {2'b10, op_addr[7:2]};
      bank_mask = 4'b0001 << op_addr[1:0];
    end
  end

  assign bank_wdata = op_data;
  assign scan_addr = op_addr[5:0];
  assign scan_wdata = op_data[27:0];

  // CONFIGURATION REGISTERS
  logic [15:0] eob_cost [28];
  logic [15:0] skip_cost [8];
  logic [15:0] over_cost [2];
  logic        config_write;

  assign config_write = start & !table_op & op_write;

  for (genvar a = 0; a < 28; a++) begin : gen_eob
    logic        gclk;
    logic [15:0] value;

    rdoq_clock_gate u_gate (
      .clk     (clk),
      .en      (config_write && (op_addr == 8'(a))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= op_data[15:0];
    end

    assign eob_cost[a] = value;

    assign cfg_eob_cost[16*a +: 16] = eob_cost[a];
  end

  for (genvar a = 0; a < 8; a++) begin : gen_skip
    logic        gclk;
    logic [15:0] value;

    rdoq_clock_gate u_gate (
      .clk     (clk),
      .en      (config_write && (op_addr == 8'(8'h20 + a))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= op_data[15:0];
    end

    assign skip_cost[a] = value;

    assign cfg_skip_cost[16*a +: 16] = skip_cost[a];
  end

  for (genvar a = 0; a < 2; a++) begin : gen_over
    logic        gclk;
    logic [15:0] value;

    rdoq_clock_gate u_gate (
      .clk     (clk),
      .en      (config_write && (op_addr == 8'(8'h28 + a))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= op_data[15:0];
    end

    assign over_cost[a] = value;

    assign cfg_over_cost[16*a +: 16] = over_cost[a];
  end

  // REGISTER READ
  logic [15:0] config_value;

  always_comb begin
    config_value = '0;
    if (op_addr < 8'd28) begin
      config_value = eob_cost[op_addr[4:0]];
    end else if (op_addr[7:3] == 5'b00100) begin
      config_value = skip_cost[op_addr[2:0]];
    end else if (op_addr[7:1] == 7'b0010100) begin
      config_value = over_cost[op_addr[0]];
    end else if (op_addr == 8'h30) begin
      config_value = IDENTITY;
    end
  end

  // READ RESULT
  // Held from the acknowledge until the next read. The ring node copies it
  // when the synchronized acknowledge arrives.
  logic result_clk;

  rdoq_clock_gate u_result_gate (
    .clk     (clk),
    .en      (config_read | read_done),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_kind <= op_kind;
    result_addr <= op_addr;
    if (config_read) begin
      result_data <= {48'd0, config_value};
    end else begin
      result_data <= (op_kind == KIND_SCAN) ? {36'd0, scan_rdata} : bank_rdata;
    end
  end

endmodule
