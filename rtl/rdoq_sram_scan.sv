// Scan table of one lane: one 64x28 single-port SRAM macro.
module rdoq_sram_scan (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic access_clk;

  rdoq_clock_gate u_access_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  fakeram7_64x28 u_macro (
    .clk     (access_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
