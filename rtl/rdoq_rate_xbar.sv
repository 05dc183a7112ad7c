// Rate table copy: four banks shared by the ring, the step read and a group of lanes.
module rdoq_rate_xbar #(
  parameter int NL = 2,     // lanes served
  /* verilator lint_off UNUSEDPARAM */
  parameter int FIRST = 0   // index of the first lane served, for reference only
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // ring access, always granted
  input  logic           ring_wr,
  input  logic           ring_rd,
  input  logic [3:0]     ring_banks,      // one-hot for a read
  input  logic [7:0]     ring_addr,       // bank address
  input  logic [63:0]    ring_wdata,
  output logic [63:0]    ring_rdata,      // the cycle after ring_rd

  // step read
  input  logic           step_req,
  input  logic [1:0]     step_bank,
  input  logic [7:0]     step_addr,
  output logic           step_gnt,
  output logic [63:0]    step_rdata,      // the cycle after step_gnt

  // lanes
  input  logic [NL-1:0]    rate_req,
  input  logic [NL*8-1:0]  rate_addr,     // {size, plane, ctx[5:0]}
  output logic [NL-1:0]    rate_gnt,
  output logic [NL*64-1:0] rate_rdata
);

  localparam int PW = (NL > 1) ? $clog2(NL) : 1;
  localparam int NP = 2 ** PW;    // lanes padded to the index range
  localparam int AW = 8 * NP;

  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [7:0]       bank_addr [4];
  logic [63:0]      bank_rdata [4];
  logic [NP-1:0]    req_padded;
  logic [AW-1:0]    addr_padded;
  logic [PW-1:0]    rr_first;
  logic [PW-1:0]    rr_next;
  logic             rr_move;
  logic [1:0]       lane_bank [NL];
  logic [1:0]       lane_bank_q [NL];
  logic [1:0]       ring_bank;
  logic [1:0]       ring_bank_q;
  logic [1:0]       step_bank_q;

  // RING READ BANK
  always_comb begin
    ring_bank = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (ring_banks[b]) begin
        ring_bank = 2'(b);
      end
    end
  end

  // LANE PADDING
  // The lane index can name 2^PW lanes. The lanes past NL are idle, so that
  // synthesis sees no read past the end of the request vectors.
  assign req_padded = NP'(rate_req);
  assign addr_padded = AW'(rate_addr);

  // BANK ARBITRATION
  // Lanes are visited from rr_first on; each takes its own bank if still
  // free, else the partner bank, which holds the same words.
  always_comb begin
    logic [3:0] taken;
    logic [1:0] want;
    logic [PW-1:0] lane;
    logic       lost;

    bank_ce = '0;
    bank_we = '0;
    for (int b = 0; b < 4; b++) begin
      bank_addr[b] = ring_addr;
    end
    step_gnt = 1'b0;
    rate_gnt = '0;
    rr_next = rr_first;
    rr_move = 1'b0;
    lost = 1'b0;
    for (int j = 0; j < NL; j++) begin
      lane_bank[j] = 2'd0;
    end

    // ring first
    taken = '0;
    if (ring_wr) begin
      taken = ring_banks;
      bank_we = ring_banks;
    end else if (ring_rd) begin
      taken = ring_banks;
    end

    // then the step read
    if (step_req && !taken[step_bank]) begin
      step_gnt = 1'b1;
      bank_addr[step_bank] = step_addr;
      taken[step_bank] = 1'b1;
    end

    // then the lanes in round robin
    for (int k = 0; k < NL; k++) begin
      if (int'(rr_first) + k >= NL) begin
        lane = PW'(int'(rr_first) + k - NL);
      end else begin
        lane = PW'(int'(rr_first) + k);
      end
      want = addr_padded[8*lane +: 2];
      if (req_padded[lane]) begin
        if (!taken[want]) begin
          rate_gnt[lane] = 1'b1;
          lane_bank[lane] = want;
          taken[want] = 1'b1;
          bank_addr[want] = {1'b0, addr_padded[8*lane + 1], addr_padded[8*lane + 6 +: 2], addr_padded[8*lane + 2 +: 4]};
        end else if (!taken[want ^ 2'd2]) begin
          rate_gnt[lane] = 1'b1;
          lane_bank[lane] = want ^ 2'd2;
          taken[want ^ 2'd2] = 1'b1;
          bank_addr[want ^ 2'd2] = {1'b0, addr_padded[8*lane + 1], addr_padded[8*lane + 6 +: 2], addr_padded[8*lane + 2 +: 4]};
        end else if (!lost) begin
          lost = 1'b1;
          rr_move = 1'b1;
          rr_next = lane;
        end
      end
    end

    bank_ce = taken;
  end

  // the first lane that lost a bank leads next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      rr_first <= '0;
    end else if (rr_move) begin
      rr_first <= rr_next;
    end
  end

  // BANKS
  rdoq_sram_rate u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (ring_wdata),
    .rdata   (bank_rdata[0])
  );

  rdoq_sram_rate u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (ring_wdata),
    .rdata   (bank_rdata[1])
  );

  rdoq_sram_rate u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wdata   (ring_wdata),
    .rdata   (bank_rdata[2])
  );

  rdoq_sram_rate u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wdata   (ring_wdata),
    .rdata   (bank_rdata[3])
  );

  // READ DATA SELECT
  // The bank ids are datapath state qualified by the grants, so they carry no reset.
  always_ff @(posedge clk) begin
    ring_bank_q <= ring_bank;
    step_bank_q <= step_bank;
    for (int j = 0; j < NL; j++) begin
      lane_bank_q[j] <= lane_bank[j];
    end
  end

  assign ring_rdata = bank_rdata[ring_bank_q];
  assign step_rdata = bank_rdata[step_bank_q];

  for (genvar j = 0; j < NL; j++) begin : gen_rdata
    assign rate_rdata[64*j +: 64] = bank_rdata[lane_bank_q[j]];
  end

endmodule
