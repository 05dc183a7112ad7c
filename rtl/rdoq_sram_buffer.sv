// Wrapper of one 64x64 register file with a read port and a write port on the core clock.
module rdoq_sram_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // PORT CLOCKS
  logic read_clk;
  logic write_clk;

  rdoq_clock_gate u_read_gate (
    .clk     (clk),
    .en      (ren),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  rdoq_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wen),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
