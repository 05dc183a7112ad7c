// One candidate lane: transform, scan walk, trellis and the lane's memories.
module rdoq_lane #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0   // lane index, for reference only
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // broadcast from the front end
  input  logic              beat_valid,
  input  logic              beat_first,
  input  logic              beat_last,
  input  logic [47:0]       beat_data,
  input  logic              blk_size,
  input  logic              blk_plane,
  input  logic [15:0]       blk_lambda,
  input  logic [3:0]        blk_type,
  input  logic              step_valid,
  input  logic [63:0]       step_data,
  output logic              column_done,

  // configuration
  input  logic [28*16-1:0]  cfg_eob_cost,
  input  logic [8*16-1:0]   cfg_skip_cost,
  input  logic [2*16-1:0]   cfg_over_cost,

  // ring access to the scan table
  input  logic              scan_wr,
  input  logic              scan_rd,
  input  logic [5:0]        scan_addr,
  input  logic [27:0]       scan_wdata,
  output logic [27:0]       scan_rdata,

  // rate crossbar
  output logic              rate_req,
  output logic [7:0]        rate_addr,
  input  logic              rate_gnt,
  input  logic [63:0]       rate_rdata,

  // report
  output logic              rep_valid,
  input  logic              rep_ready,
  output logic [47:0]       rep_cost,
  output logic [6:0]        rep_eob,
  output logic [15:0]       rep_eob_level,
  output logic              rep_slot,
  output logic [63:0]       rep_step,
  output logic [3:0]        rep_type,
  output logic              rep_size,

  // level words for the output stage
  input  logic              lvl_rd,
  input  logic              lvl_rd_slot,
  input  logic [3:0]        lvl_rd_word,
  output logic [63:0]       lvl_rdata,
  output logic              lvl_rvalid,     // lvl_rdata holds the word asked for
  input  logic [1:0]        slot_release    // frees level slot s at bit s
);

  // TRANSFORM
  logic         tw_en;
  logic [5:0]   tw_addr;
  logic [63:0]  tw_data;
  logic         tw_hold;
  logic         tr_req;
  logic [5:0]   tr_addr;
  logic         tr_gnt;
  logic [63:0]  tr_rdata;
  logic         cw_en;
  logic [5:0]   cw_addr;
  logic [63:0]  cw_data;
  logic [1:0]   cs_valid;
  logic [47:0]  cs_written;
  logic [1:0]   cs_size;
  logic [1:0]   cs_plane;
  logic [7:0]   cs_type;
  logic [31:0]  cs_lambda;
  logic [127:0] cs_step;
  logic         cs_release;
  logic         cs_release_slot;

  rdoq_transform u_transform (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .blk_size        (blk_size),
    .blk_plane       (blk_plane),
    .blk_lambda      (blk_lambda),
    .blk_type        (blk_type),
    .step_valid      (step_valid),
    .step_data       (step_data),
    .column_done     (column_done),
    .tw_en           (tw_en),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .tw_hold         (tw_hold),
    .tr_req          (tr_req),
    .tr_addr         (tr_addr),
    .tr_gnt          (tr_gnt),
    .tr_rdata        (tr_rdata),
    .cw_en           (cw_en),
    .cw_addr         (cw_addr),
    .cw_data         (cw_data),
    .cs_valid        (cs_valid),
    .cs_written      (cs_written),
    .cs_size         (cs_size),
    .cs_plane        (cs_plane),
    .cs_type         (cs_type),
    .cs_lambda       (cs_lambda),
    .cs_step         (cs_step),
    .cs_release      (cs_release),
    .cs_release_slot (cs_release_slot)
  );

  // TRANSPOSE BUFFER
  // A level word takes the write port and the transform holds its row word;
  // an output-stage read takes the read port and the transform's read waits.
  logic         level_wr;
  logic [5:0]   level_addr;
  logic [63:0]  level_data;
  logic         out_rd;
  logic         out_slot;
  logic [3:0]   out_word;
  logic         tp_ren;
  logic [5:0]   tp_raddr;
  logic [63:0]  tp_rdata;
  logic         tp_wen;
  logic [5:0]   tp_waddr;
  logic [63:0]  tp_wdata;

  // A tile read of the transform wins the read port, because the next
  // block's latency hangs on it; the output stage reads the word again.
  logic out_served;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_rd <= 1'b0;
      out_served <= 1'b0;
    end else begin
      out_rd <= lvl_rd;
      out_served <= out_rd & ~tr_req;
    end
  end

  always_ff @(posedge clk) begin
    if (lvl_rd) begin
      out_slot <= lvl_rd_slot;
      out_word <= lvl_rd_word;
    end
  end

  assign tw_hold = level_wr;
  assign tp_wen = level_wr | tw_en;
  assign tp_waddr = level_wr ? level_addr : tw_addr;
  assign tp_wdata = level_wr ? level_data : tw_data;
  assign tr_gnt = 1'b1;
  assign tp_ren = out_rd | tr_req;
  assign tp_raddr = tr_req ? tr_addr : {1'b1, out_slot, out_word};
  assign tr_rdata = tp_rdata;
  assign lvl_rdata = tp_rdata;
  assign lvl_rvalid = out_served;

  rdoq_sram_buffer u_transpose (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (tp_ren),
    .raddr   (tp_raddr),
    .rdata   (tp_rdata),
    .wen     (tp_wen),
    .waddr   (tp_waddr),
    .wdata   (tp_wdata)
  );

  // COEFFICIENT BUFFER
  logic         coef_rd;
  logic [5:0]   coef_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  coef_rdata;   // bits 63:57 are zero
  /* verilator lint_on UNUSEDSIGNAL */

  rdoq_sram_buffer u_coefbuf (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (coef_rd),
    .raddr   (coef_addr),
    .rdata   (coef_rdata),
    .wen     (cw_en),
    .waddr   (cw_addr),
    .wdata   (cw_data)
  );

  // SCAN TABLE
  // Ring access takes the port for its cycle and holds the walk.
  logic         table_busy;
  logic         table_rd;
  logic [5:0]   table_addr;
  logic [27:0]  table_rdata;

  assign table_busy = scan_wr | scan_rd;
  assign scan_rdata = table_rdata;

  rdoq_sram_scan u_scan (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_busy | table_rd),
    .we      (scan_wr),
    .addr    (table_busy ? scan_addr : table_addr),
    .wdata   (scan_wdata),
    .rdata   (table_rdata)
  );

  // WALK
  logic              walk_start;
  logic              walk_slot;
  logic [1:0]        slot_free;
  logic              report_done;
  logic              entry_valid;
  logic              entry_kept;
  logic              entry_first;
  logic              entry_slot;
  logic [5:0]        entry_index;
  logic [17:0]       entry_mag;
  logic              entry_sign;
  logic [14:0]       entry_level;
  logic [1:0]        block_size;
  logic [1:0]        block_plane;
  logic [1:0][3:0]   block_type;
  logic [1:0][15:0]  block_lambda;
  logic [1:0][31:0]  block_step;

  assign report_done = rep_valid & rep_ready;

  rdoq_context u_context (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cs_valid        (cs_valid),
    .cs_written      (cs_written),
    .cs_size         (cs_size),
    .cs_plane        (cs_plane),
    .cs_type         (cs_type),
    .cs_lambda       (cs_lambda),
    .cs_step         (cs_step),
    .cs_release      (cs_release),
    .cs_release_slot (cs_release_slot),
    .slot_free       (slot_free),
    .walk_start      (walk_start),
    .walk_slot       (walk_slot),
    .report_done     (report_done),
    .table_busy      (table_busy),
    .table_rd        (table_rd),
    .table_addr      (table_addr),
    .table_rdata     (table_rdata[19:0]),
    .coef_rd         (coef_rd),
    .coef_addr       (coef_addr),
    .coef_rdata      (coef_rdata[56:0]),
    .rate_req        (rate_req),
    .rate_addr       (rate_addr),
    .rate_gnt        (rate_gnt),
    .entry_valid     (entry_valid),
    .entry_kept      (entry_kept),
    .entry_first     (entry_first),
    .entry_slot      (entry_slot),
    .entry_index     (entry_index),
    .entry_mag       (entry_mag),
    .entry_sign      (entry_sign),
    .entry_level     (entry_level),
    .block_size      (block_size),
    .block_plane     (block_plane),
    .block_type      (block_type),
    .block_lambda    (block_lambda),
    .block_step      (block_step)
  );

  // TRELLIS
  rdoq_trellis u_trellis (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .entry_valid   (entry_valid),
    .entry_kept    (entry_kept),
    .entry_first   (entry_first),
    .entry_slot    (entry_slot),
    .entry_index   (entry_index),
    .entry_mag     (entry_mag),
    .entry_sign    (entry_sign),
    .entry_level   (entry_level),
    .rate_rdata    (rate_rdata),
    .block_size    (block_size),
    .block_plane   (block_plane),
    .block_type    (block_type),
    .block_lambda  (block_lambda),
    .block_step    (block_step),
    .cfg_eob_cost  (cfg_eob_cost),
    .cfg_skip_cost (cfg_skip_cost),
    .cfg_over_cost (cfg_over_cost),
    .walk_start    (walk_start),
    .walk_slot     (walk_slot),
    .slot_free     (slot_free),
    .slot_release  (slot_release),
    .level_wr      (level_wr),
    .level_addr    (level_addr),
    .level_data    (level_data),
    .rep_valid     (rep_valid),
    .rep_ready     (rep_ready),
    .rep_cost      (rep_cost),
    .rep_eob       (rep_eob),
    .rep_eob_level (rep_eob_level),
    .rep_slot      (rep_slot),
    .rep_step      (rep_step),
    .rep_type      (rep_type),
    .rep_size      (rep_size)
  );

endmodule
