// Darjeeling-RDOQ top: transform-type search with trellis quantization over LANES lanes.
module rdoq
  import rdoq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // ring
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // Scan inputs are connected when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // residual blocks
  input  logic                   res_valid,
  output logic                   res_ready,
  input  logic [47:0]            res_data,
  input  logic                   res_tx_size,
  input  logic                   res_plane,
  input  logic [7:0]             res_qidx,
  input  logic [15:0]            res_lambda,
  input  logic [4*LANES-1:0]     res_tx_type,

  // decision records
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [47:0]            dec_record,

  // levels
  output logic                   lvl_valid,
  input  logic                   lvl_ready,
  output logic                   lvl_last,
  output logic [63:0]            lvl_data,

  // coefficients
  output logic                   coef_valid,
  input  logic                   coef_ready,
  output logic                   coef_last,
  output logic [79:0]            coef_data
);

  localparam int LANES_B = LANES - LANES_A;

  // RESETS
  logic rst;
  logic ring_rst;
  logic ring_core_rst;
  logic core_ring_rst;

  rdoq_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  rdoq_reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst)
  );

  rdoq_reset_sync u_rst_ring_core (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_core_rst)
  );

  rdoq_reset_sync u_rst_core_ring (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_ring_rst)
  );

  // The chains are stitched in layout.
  assign scan_out = '0;

  // FRONT END
  logic                 front_ready;
  logic                 beat_valid;
  logic                 beat_first;
  logic                 beat_last;
  logic [47:0]          beat_data;
  logic                 blk_size;
  logic                 blk_plane;
  logic [15:0]          blk_lambda;
  logic [4*LANES-1:0]   blk_type;
  logic                 step_valid;
  logic [63:0]          step_data;
  logic [LANES-1:0]     column_done;
  logic                 sink_wait;
  logic                 step_req;
  logic [1:0]           step_bank;
  logic [7:0]           step_addr;
  logic                 step_gnt;
  logic [63:0]          step_rdata;

  rdoq_front u_front (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_ready     (front_ready),
    .res_data      (res_data),
    .res_tx_size   (res_tx_size),
    .res_plane     (res_plane),
    .res_qidx      (res_qidx),
    .res_lambda    (res_lambda),
    .res_tx_type   (res_tx_type),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .blk_size      (blk_size),
    .blk_plane     (blk_plane),
    .blk_lambda    (blk_lambda),
    .blk_type      (blk_type),
    .step_valid    (step_valid),
    .step_data     (step_data),
    .column_done   (column_done),
    .sink_wait     (sink_wait),
    .step_req      (step_req),
    .step_bank     (step_bank),
    .step_addr     (step_addr),
    .step_gnt      (step_gnt),
    .step_rdata    (step_rdata)
  );

  assign res_ready = front_ready & rst_n;

  // CORNER STAGE
  // The far lanes get the broadcast and return their column pulses through
  // one more register.
  logic [LANES-1:0]     lane_beat_valid;
  logic [LANES-1:0]     lane_beat_first;
  logic [LANES-1:0]     lane_beat_last;
  logic [47:0]          lane_beat_data [LANES];
  logic [LANES-1:0]     lane_blk_size;
  logic [LANES-1:0]     lane_blk_plane;
  logic [15:0]          lane_blk_lambda [LANES];
  logic [3:0]           lane_blk_type [LANES];
  logic [LANES-1:0]     lane_step_valid;
  logic [63:0]          lane_step_data [LANES];
  logic [LANES-1:0]     lane_column_done;

  for (genvar i = 0; i < LANES; i++) begin : gen_corner
    if ((i == 0) || (i == LANES - 1)) begin : gen_far
      always_ff @(posedge clk) begin
        if (rst) begin
          lane_beat_valid[i] <= 1'b0;
          lane_step_valid[i] <= 1'b0;
          column_done[i] <= 1'b0;
        end else begin
          lane_beat_valid[i] <= beat_valid;
          lane_step_valid[i] <= step_valid;
          column_done[i] <= lane_column_done[i];
        end
      end

      always_ff @(posedge clk) begin
        lane_beat_first[i] <= beat_first;
        lane_beat_last[i] <= beat_last;
        lane_beat_data[i] <= beat_data;
        lane_blk_size[i] <= blk_size;
        lane_blk_plane[i] <= blk_plane;
        lane_blk_lambda[i] <= blk_lambda;
        lane_blk_type[i] <= blk_type[4*i +: 4];
        lane_step_data[i] <= step_data;
      end
    end else begin : gen_near
      assign lane_beat_valid[i] = beat_valid;
      assign lane_beat_first[i] = beat_first;
      assign lane_beat_last[i] = beat_last;
      assign lane_beat_data[i] = beat_data;
      assign lane_blk_size[i] = blk_size;
      assign lane_blk_plane[i] = blk_plane;
      assign lane_blk_lambda[i] = blk_lambda;
      assign lane_blk_type[i] = blk_type[4*i +: 4];
      assign lane_step_valid[i] = step_valid;
      assign lane_step_data[i] = step_data;
      assign column_done[i] = lane_column_done[i];
    end
  end

  // RING NODE
  logic        req_toggle;
  logic        ack_toggle;
  logic        head_write;
  logic [1:0]  head_kind;
  logic [7:0]  head_addr;
  logic [63:0] head_data;
  logic [1:0]  result_kind;
  logic [7:0]  result_addr;
  logic [63:0] result_data;

  rdoq_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_rst       (core_ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_toggle     (req_toggle),
    .ack_toggle     (ack_toggle),
    .head_write     (head_write),
    .head_kind      (head_kind),
    .head_addr      (head_addr),
    .head_data      (head_data),
    .result_kind    (result_kind),
    .result_addr    (result_addr),
    .result_data    (result_data)
  );

  // CONFIGURATION
  logic [28*16-1:0] cfg_eob_cost;
  logic [8*16-1:0]  cfg_skip_cost;
  logic [2*16-1:0]  cfg_over_cost;
  logic             bank_wr;
  logic             bank_rd;
  logic [3:0]       bank_mask;
  logic [7:0]       bank_addr;
  logic [63:0]      bank_wdata;
  logic [63:0]      bank_rdata;
  logic             scan_wr;
  logic             scan_rd;
  logic [5:0]       scan_addr;
  logic [27:0]      scan_wdata;
  logic [27:0]      scan_rdata [LANES];

  rdoq_config u_config (
    .clk           (clk),
    .rst           (rst),
    .ring_core_rst (ring_core_rst),
    .scan_en       (scan_en),
    .req_toggle    (req_toggle),
    .ack_toggle    (ack_toggle),
    .head_write    (head_write),
    .head_kind     (head_kind),
    .head_addr     (head_addr),
    .head_data     (head_data),
    .result_kind   (result_kind),
    .result_addr   (result_addr),
    .result_data   (result_data),
    .cfg_eob_cost  (cfg_eob_cost),
    .cfg_skip_cost (cfg_skip_cost),
    .cfg_over_cost (cfg_over_cost),
    .bank_wr       (bank_wr),
    .bank_rd       (bank_rd),
    .bank_mask     (bank_mask),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata),
    .scan_wr       (scan_wr),
    .scan_rd       (scan_rd),
    .scan_addr     (scan_addr),
    .scan_wdata    (scan_wdata),
    .scan_rdata    (scan_rdata[0])
  );

  // RATE TABLES
  logic [LANES-1:0]     rate_req;
  logic [LANES*8-1:0]   rate_addr;
  logic [LANES-1:0]     rate_gnt;
  logic [LANES*64-1:0]  rate_rdata;
  logic                 unused_b_step_gnt;
  logic [63:0]          unused_b_step_rdata;
  logic [63:0]          unused_b_ring_rdata;

  rdoq_rate_xbar #(
    .NL    (LANES_A),
    .FIRST (0)
  ) u_xbar_a (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ring_wr    (bank_wr),
    .ring_rd    (bank_rd),
    .ring_banks (bank_mask),
    .ring_addr  (bank_addr),
    .ring_wdata (bank_wdata),
    .ring_rdata (bank_rdata),
    .step_req   (step_req),
    .step_bank  (step_bank),
    .step_addr  (step_addr),
    .step_gnt   (step_gnt),
    .step_rdata (step_rdata),
    .rate_req   (rate_req[LANES_A-1:0]),
    .rate_addr  (rate_addr[8*LANES_A-1:0]),
    .rate_gnt   (rate_gnt[LANES_A-1:0]),
    .rate_rdata (rate_rdata[64*LANES_A-1:0])
  );

  rdoq_rate_xbar #(
    .NL    (LANES_B),
    .FIRST (LANES_A)
  ) u_xbar_b (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ring_wr    (bank_wr),
    .ring_rd    (1'b0),
    .ring_banks (bank_mask),
    .ring_addr  (bank_addr),
    .ring_wdata (bank_wdata),
    .ring_rdata (unused_b_ring_rdata),
    .step_req   (1'b0),
    .step_bank  (2'd0),
    .step_addr  (8'd0),
    .step_gnt   (unused_b_step_gnt),
    .step_rdata (unused_b_step_rdata),
    .rate_req   (rate_req[LANES-1:LANES_A]),
    .rate_addr  (rate_addr[8*LANES-1:8*LANES_A]),
    .rate_gnt   (rate_gnt[LANES-1:LANES_A]),
    .rate_rdata (rate_rdata[64*LANES-1:64*LANES_A])
  );

  // LANES
  logic [LANES-1:0]     rep_valid;
  logic [LANES-1:0]     rep_ready;
  logic [LANES*48-1:0]  rep_cost;
  logic [LANES*7-1:0]   rep_eob;
  logic [LANES*16-1:0]  rep_eob_level;
  logic [LANES-1:0]     rep_slot;
  logic [LANES*64-1:0]  rep_step;
  logic [LANES*4-1:0]   rep_type;
  logic [LANES-1:0]     rep_size;
  logic [LANES-1:0]     lvl_rd;
  logic                 lvl_rd_slot;
  logic [3:0]           lvl_rd_word;
  logic [LANES*64-1:0]  lvl_rdata;
  logic [LANES-1:0]     lvl_rvalid;
  logic [2*LANES-1:0]   loser_release;    // one bit per lane and level slot
  logic [2*LANES-1:0]   winner_release;
  logic [2*LANES-1:0]   slot_release;

  // The two sources never pulse one lane in the same cycle.
  assign slot_release = loser_release | winner_release;


  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    rdoq_lane #(
      .LANE (i)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .beat_valid    (lane_beat_valid[i]),
      .beat_first    (lane_beat_first[i]),
      .beat_last     (lane_beat_last[i]),
      .beat_data     (lane_beat_data[i]),
      .blk_size      (lane_blk_size[i]),
      .blk_plane     (lane_blk_plane[i]),
      .blk_lambda    (lane_blk_lambda[i]),
      .blk_type      (lane_blk_type[i]),
      .step_valid    (lane_step_valid[i]),
      .step_data     (lane_step_data[i]),
      .column_done   (lane_column_done[i]),
      .cfg_eob_cost  (cfg_eob_cost),
      .cfg_skip_cost (cfg_skip_cost),
      .cfg_over_cost (cfg_over_cost),
      .scan_wr       (scan_wr),
      .scan_rd       (scan_rd && (i == 0)),
      .scan_addr     (scan_addr),
      .scan_wdata    (scan_wdata),
      .scan_rdata    (scan_rdata[i]),
      .rate_req      (rate_req[i]),
      .rate_addr     (rate_addr[8*i +: 8]),
      .rate_gnt      (rate_gnt[i]),
      .rate_rdata    (rate_rdata[64*i +: 64]),
      .rep_valid     (rep_valid[i]),
      .rep_ready     (rep_ready[i]),
      .rep_cost      (rep_cost[48*i +: 48]),
      .rep_eob       (rep_eob[7*i +: 7]),
      .rep_eob_level (rep_eob_level[16*i +: 16]),
      .rep_slot      (rep_slot[i]),
      .rep_step      (rep_step[64*i +: 64]),
      .rep_type      (rep_type[4*i +: 4]),
      .rep_size      (rep_size[i]),
      .lvl_rd        (lvl_rd[i]),
      .lvl_rd_slot   (lvl_rd_slot),
      .lvl_rd_word   (lvl_rd_word),
      .lvl_rdata     (lvl_rdata[64*i +: 64]),
      .lvl_rvalid    (lvl_rvalid[i]),
      .slot_release  (slot_release[2*i +: 2])
    );
  end

  // DECISION
  logic                 win_valid;
  logic                 win_take;
  logic [LANE_BITS-1:0] win_lane;
  logic                 win_slot;
  logic [6:0]           win_eob;
  logic [15:0]          win_eob_level;
  logic [31:0]          win_step;
  logic                 win_size;
  logic                 dec_valid_q;
  logic                 push_wait;

  rdoq_compare u_compare (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rep_valid     (rep_valid),
    .rep_ready     (rep_ready),
    .rep_cost      (rep_cost),
    .rep_eob       (rep_eob),
    .rep_eob_level (rep_eob_level),
    .rep_slot      (rep_slot),
    .rep_step      (rep_step),
    .rep_type      (rep_type),
    .rep_size      (rep_size),
    .slot_release  (loser_release),
    .win_valid     (win_valid),
    .win_take      (win_take),
    .win_lane      (win_lane),
    .win_slot      (win_slot),
    .win_eob       (win_eob),
    .win_eob_level (win_eob_level),
    .win_step      (win_step),
    .win_size      (win_size),
    .dec_valid     (dec_valid_q),
    .dec_ready     (dec_ready),
    .dec_record    (dec_record),
    .push_wait     (push_wait)
  );

  assign dec_valid = dec_valid_q & rst_n;

  // OUTPUT
  logic lvl_valid_q;
  logic coef_valid_q;
  logic read_wait;

  rdoq_output u_output (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .win_valid     (win_valid),
    .win_take      (win_take),
    .win_lane      (win_lane),
    .win_slot      (win_slot),
    .win_eob       (win_eob),
    .win_eob_level (win_eob_level),
    .win_step      (win_step),
    .win_size      (win_size),
    .lvl_rd        (lvl_rd),
    .lvl_rd_slot   (lvl_rd_slot),
    .lvl_rd_word   (lvl_rd_word),
    .lvl_rdata     (lvl_rdata),
    .lvl_rvalid    (lvl_rvalid),
    .slot_release  (winner_release),
    .lvl_valid     (lvl_valid_q),
    .lvl_ready     (lvl_ready),
    .lvl_last      (lvl_last),
    .lvl_data      (lvl_data),
    .coef_valid    (coef_valid_q),
    .coef_ready    (coef_ready),
    .coef_last     (coef_last),
    .coef_data     (coef_data),
    .read_wait     (read_wait)
  );

  // Both flags leave registers in the corner square, beside the front end.
  assign sink_wait = push_wait | read_wait;

  assign lvl_valid = lvl_valid_q & rst_n;
  assign coef_valid = coef_valid_q & rst_n;

endmodule
