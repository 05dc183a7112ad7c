// Transform front end of a lane: row pass, shared kernel, column pass and coefficient records.
module rdoq_transform (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [47:0]  beat_data,
  input  logic         blk_size,
  input  logic         blk_plane,
  input  logic [15:0]  blk_lambda,
  input  logic [3:0]   blk_type,
  input  logic         step_valid,
  input  logic [63:0]  step_data,
  output logic         column_done,
  output logic         tw_en,
  output logic [5:0]   tw_addr,
  output logic [63:0]  tw_data,
  input  logic         tw_hold,
  output logic         tr_req,
  output logic [5:0]   tr_addr,
  input  logic         tr_gnt,
  input  logic [63:0]  tr_rdata,
  output logic         cw_en,
  output logic [5:0]   cw_addr,
  output logic [63:0]  cw_data,
  output logic [1:0]   cs_valid,
  output logic [47:0]  cs_written,
  output logic [1:0]   cs_size,
  output logic [1:0]   cs_plane,
  output logic [7:0]   cs_type,
  output logic [31:0]  cs_lambda,
  output logic [127:0] cs_step,
  input  logic         cs_release,
  input  logic         cs_release_slot
);

  // ROW PASS
  logic           row_issue;
  logic [1:0]     row_kind;
  logic           row_size;
  logic           row_flip;
  logic [5:0]     row_tag;
  logic [127:0]   row_data;
  logic           kernel_valid;
  logic           kernel_ready;
  logic [5:0]     kernel_tag;
  logic [8*19-1:0] kernel_data;
  logic [1:0]     slot_busy;
  logic [9:0]     slot_landed;
  logic [1:0]     slot_size;
  logic [1:0]     slot_plane;
  logic [7:0]     slot_type;
  logic [31:0]    slot_lambda;
  logic           slot_done;
  logic           slot_done_index;
  logic           result_valid;
  logic           result_slot;
  logic [2:0]     result_row;
  logic [63:0]    result_low;
  logic [63:0]    result_high;

  rdoq_row_pass u_row_pass (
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
    .row_issue       (row_issue),
    .row_gnt         (kernel_ready),
    .row_kind        (row_kind),
    .row_size        (row_size),
    .row_flip        (row_flip),
    .row_tag         (row_tag),
    .row_data        (row_data),
    .res_valid       (kernel_valid),
    .res_tag         (kernel_tag),
    .res_data        (kernel_data),
    .result_valid    (result_valid),
    .result_slot     (result_slot),
    .result_row      (result_row),
    .result_low      (result_low),
    .result_high     (result_high),
    .tw_en           (tw_en),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .tw_hold         (tw_hold),
    .slot_busy       (slot_busy),
    .slot_landed     (slot_landed),
    .slot_size       (slot_size),
    .slot_plane      (slot_plane),
    .slot_type       (slot_type),
    .slot_lambda     (slot_lambda),
    .slot_done       (slot_done),
    .slot_done_index (slot_done_index)
  );

  // COLUMN PASS
  logic [1:0]   coef_free;
  logic         alloc;
  logic         alloc_slot;
  logic         col_req;
  logic [1:0]   col_kind;
  logic         col_size;
  logic         col_flip;
  logic [5:0]   col_tag;
  logic [127:0] col_data;

  rdoq_col_pass u_col_pass (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slot_busy       (slot_busy),
    .slot_landed     (slot_landed),
    .slot_size       (slot_size),
    .slot_type       (slot_type),
    .slot_done       (slot_done),
    .slot_done_index (slot_done_index),
    .result_valid    (result_valid),
    .result_slot     (result_slot),
    .result_row      (result_row),
    .result_low      (result_low),
    .result_high     (result_high),
    .coef_free       (coef_free),
    .alloc           (alloc),
    .alloc_slot      (alloc_slot),
    .tr_req          (tr_req),
    .tr_addr         (tr_addr),
    .tr_gnt          (tr_gnt),
    .tr_rdata        (tr_rdata),
    .col_req         (col_req),
    .col_kind        (col_kind),
    .col_size        (col_size),
    .col_flip        (col_flip),
    .col_tag         (col_tag),
    .col_data        (col_data),
    .col_gnt         (kernel_ready && !row_issue),
    .column_done     (column_done)
  );

  // KERNEL
  // Rows go first, from the row pass's skid when one is waiting; a column takes a cycle without a
  // row. An eight-point vector keeps the kernel's input for two cycles.
  rdoq_kernel u_kernel (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (row_issue | col_req),
    .in_ready  (kernel_ready),
    .in_kind   (row_issue ? row_kind : col_kind),
    .in_size   (row_issue ? row_size : col_size),
    .in_flip   (row_issue ? row_flip : col_flip),
    .in_tag    (row_issue ? row_tag : col_tag),
    .in_data   (row_issue ? row_data : col_data),
    .out_valid (kernel_valid),
    .out_tag   (kernel_tag),
    .out_data  (kernel_data)
  );

  // COEFFICIENT RECORDS
  rdoq_quant u_quant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .res_valid       (kernel_valid),
    .res_tag         (kernel_tag),
    .res_data        (kernel_data),
    .alloc           (alloc),
    .alloc_slot      (alloc_slot),
    .slot_size       (slot_size),
    .slot_plane      (slot_plane),
    .slot_type       (slot_type),
    .slot_lambda     (slot_lambda),
    .coef_free       (coef_free),
    .step_valid      (step_valid),
    .step_data       (step_data),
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

endmodule
