// Rate bank: one 256x64 single-port SRAM macro.
module rdoq_sram_rate (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic access_clk;

  rdoq_clock_gate u_access_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (access_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
