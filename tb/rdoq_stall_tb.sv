`timescale 1ns/1ps

module rdoq_stall_tb;
  localparam int LANES = rdoq_pkg::LANES;
  localparam int LANES_A = rdoq_pkg::LANES_A;
  localparam int CAUSES = 4;
  localparam int RING = 0, STEP = 1, LANE = 2, OTHER = 3;

  rdoq_tb u_tb ();

  // COUNTS
  longint stalls [LANES][4][CAUSES] = '{default: '{default: '{default: 0}}};  // by lane, wanted bank, cause
  longint requests [LANES] = '{default: 0};       // request cycles
  longint holds [LANES] = '{default: 0};          // walk held in the lane
  longint ring_both = 0;                          // ring held both banks of the pair
  string  copy_of [LANES];
  int     served [LANES] = '{default: 0};
  int     copies = 0;

  // RESET
  // The reset_both run starts the engine from unknown values without a reset,
  // so requests count only once the core reset has been asserted.
  bit reset_seen = 0;

  always @(u_tb.strobe)
    if (u_tb.dut.rst === 1'b1) reset_seen = 1;

  // LANE HOLD
  // A lane waits in every cycle in which its walk is held for a grant. The
  // context holds on request_valid & request_need & ~rate_gnt, and rate_req is
  // request_need, which is never set without request_valid. A wait is thus
  // rate_req high with rate_gnt low at the crossbar, and every lane's own hold
  // is compared with that at each strobe.
  for (genvar i = 0; i < LANES; i++) begin : gen_hold
    always @(u_tb.strobe) begin
      if (reset_seen && u_tb.dut.rst === 1'b0) begin
        automatic logic hold = u_tb.dut.gen_lane[i].u_lane.u_context.hold;
        automatic logic waiting = u_tb.dut.rate_req[i] & ~u_tb.dut.rate_gnt[i];
        if (hold === 1'b1) holds[i]++;
        if (hold !== waiting)
          u_tb.fail($sformatf("lane %0d hold %b, but rate_req %b and rate_gnt %b at the crossbar",
                              i, hold, u_tb.dut.rate_req[i], u_tb.dut.rate_gnt[i]));
      end
    end
  end

  // COPIES FOUND
  initial begin
    #1;
    if (copies != 2) u_tb.fail($sformatf("%0d rate crossbar copies found, 2 expected", copies));
    foreach (served[i])
      if (served[i] != 1) u_tb.fail($sformatf("lane %0d served by %0d crossbar copies", i, served[i]));
  end

  // SUMMARY
  // The bench's verdict comes first, and the make target reads past these lines.
  final begin
    automatic longint total [CAUSES] = '{default: 0};
    automatic longint all_stalls = 0;
    automatic longint all_requests = 0;
    automatic bit     failed = 0;

    foreach (stalls[i, bank]) begin
      automatic longint sum = 0;
      for (int cause = 0; cause < CAUSES; cause++) begin
        sum += stalls[i][bank][cause];
        total[cause] += stalls[i][bank][cause];
      end
      all_stalls += sum;
      $display("stalls: lane %0d copy %s bank %0d: %0d (ring %0d, step %0d, lane %0d, other %0d)", i, copy_of[i], bank,
               sum, stalls[i][bank][RING], stalls[i][bank][STEP], stalls[i][bank][LANE], stalls[i][bank][OTHER]);
    end
    foreach (requests[i]) all_requests += requests[i];
    $display("stalls: total %0d in %0d request cycles (ring %0d, step %0d, lane %0d, other %0d), %0d with both banks held by the ring",
             all_stalls, all_requests, total[RING], total[STEP], total[LANE], total[OTHER], ring_both);

    foreach (holds[i]) begin
      automatic longint sum = 0;
      for (int bank = 0; bank < 4; bank++)
        for (int cause = 0; cause < CAUSES; cause++) sum += stalls[i][bank][cause];
      if (sum != holds[i]) begin
        $display("stalls: lane %0d held %0d cycles, %0d stalls classified", i, holds[i], sum);
        failed = 1;
      end
    end
    if (all_requests == 0) begin
      $display("stalls: no rate request seen");
      failed = 1;
    end
    if (total[LANE] != 0 || total[OTHER] != 0) begin
      $display("stalls: %0d caused by another lane of the same copy, %0d unexplained", total[LANE], total[OTHER]);
      failed = 1;
    end
    if (failed) $error("rate bank stall check failed");
  end

endmodule

// RATE BANK STALL CHECK
// Bound into each crossbar copy, where the ring, step and lane grants and the
// bank of each granted lane can be seen in the same cycle.
module rdoq_stall_check #(
  parameter int NL = 2,
  parameter int FIRST = 0
) (
  input logic            rst,
  input logic            ring_wr,
  input logic            ring_rd,
  input logic [3:0]      ring_banks,
  input logic            step_gnt,
  input logic [1:0]      step_bank,
  input logic [NL-1:0]   rate_req,
  input logic [NL*8-1:0] rate_addr,
  input logic [NL-1:0]   rate_gnt,
  input logic [1:0]      lane_bank [NL]
);

  localparam string CELL = ".u_stall_check";
  localparam int LANES = rdoq_pkg::LANES;
  localparam int LANES_A = rdoq_pkg::LANES_A;
  localparam int FREE = -3, BY_RING = -2, BY_STEP = -1;   // bank holders other than a lane

  string copy = "?";

  initial begin
    string path;
    string xbar;
    path = $sformatf("%m");
    xbar = path.substr(0, path.len() - CELL.len() - 1);
    if (xbar == "rdoq_stall_tb.u_tb.dut.u_xbar_a") copy = "a";
    if (xbar == "rdoq_stall_tb.u_tb.dut.u_xbar_b") copy = "b";
    rdoq_stall_tb.copies++;
    if (copy == "a" && (FIRST != 0 || NL != LANES_A) || copy == "b" && (FIRST != LANES_A || NL != LANES - LANES_A))
      rdoq_stall_tb.u_tb.fail($sformatf("crossbar copy %s serves lanes %0d to %0d", copy, FIRST, FIRST + NL - 1));
    if (copy == "?") rdoq_stall_tb.u_tb.fail($sformatf("rate crossbar %s is neither u_xbar_a nor u_xbar_b", xbar));
    for (int j = 0; j < NL; j++) begin
      if (FIRST + j < LANES) begin
        rdoq_stall_tb.served[FIRST + j]++;
        rdoq_stall_tb.copy_of[FIRST + j] = copy;
      end
    end
  end

  function automatic string holder_name(int holder);
    case (holder)
      FREE:    return "nothing";
      BY_RING: return "the ring";
      BY_STEP: return "the step read";
      default: return $sformatf("lane %0d", FIRST + holder);
    endcase
  endfunction

  // STALL CAUSE
  // The ring takes its banks first, then the step read, then the lanes, so
  // every bank has at most one holder. A stall counts against the ring if the
  // ring holds one bank of the pair and the other is held too, and likewise
  // against the step read. Where neither holds a bank of the pair, another
  // lane of the copy that holds one is the cause, even with the other bank
  // free. Any other stall is unexplained.
  always @(rdoq_stall_tb.u_tb.strobe) begin
    if (rdoq_stall_tb.reset_seen && rst === 1'b0) begin
      int holder [4];
      for (int b = 0; b < 4; b++) begin
        holder[b] = FREE;
        if ((ring_wr === 1'b1 || ring_rd === 1'b1) && ring_banks[b] === 1'b1) holder[b] = BY_RING;
        else if (step_gnt === 1'b1 && step_bank === 2'(b)) holder[b] = BY_STEP;
      end
      for (int j = 0; j < NL; j++)
        if (rate_gnt[j] === 1'b1 && holder[lane_bank[j]] == FREE) holder[lane_bank[j]] = j;

      for (int j = 0; j < NL; j++) begin
        automatic int lane = FIRST + j;
        automatic logic [1:0] want = rate_addr[8*j +: 2];
        automatic logic [1:0] partner = want ^ 2'd2;
        automatic int first = holder[want];
        automatic int second = holder[partner];
        automatic int cause;

        if ($isunknown({rate_req[j], rate_gnt[j]}) || rate_req[j] === 1'b1 && $isunknown(want)) begin
          rdoq_stall_tb.u_tb.fail($sformatf("lane %0d rate request %b, grant %b, bank %b unknown on copy %s",
                                            lane, rate_req[j], rate_gnt[j], want, copy));
          continue;
        end
        if (rate_req[j] !== 1'b1) continue;
        rdoq_stall_tb.requests[lane]++;
        if (rate_gnt[j] === 1'b1) continue;

        if (first == BY_RING || second == BY_RING)
          cause = first == FREE || second == FREE ? rdoq_stall_tb.OTHER : rdoq_stall_tb.RING;
        else if (first == BY_STEP || second == BY_STEP)
          cause = first == FREE || second == FREE ? rdoq_stall_tb.OTHER : rdoq_stall_tb.STEP;
        else if (first >= 0 || second >= 0) cause = rdoq_stall_tb.LANE;
        else cause = rdoq_stall_tb.OTHER;
        if (first == BY_RING && second == BY_RING) rdoq_stall_tb.ring_both++;
        rdoq_stall_tb.stalls[lane][want][cause]++;

        if (cause == rdoq_stall_tb.LANE)
          rdoq_stall_tb.u_tb.fail($sformatf("lane %0d rate request stalled by another lane of its copy: copy %s bank %0d held by %s, bank %0d by %s",
                                            lane, copy, want, holder_name(first), partner, holder_name(second)));
        else if (cause == rdoq_stall_tb.OTHER)
          rdoq_stall_tb.u_tb.fail($sformatf("lane %0d rate request stalled without cause: copy %s bank %0d held by %s, bank %0d by %s",
                                            lane, copy, want, holder_name(first), partner, holder_name(second)));
      end
    end
  end

endmodule

bind rdoq_rate_xbar rdoq_stall_check #(
  .NL    (NL),
  .FIRST (FIRST)
) u_stall_check (
  .rst        (rst),
  .ring_wr    (ring_wr),
  .ring_rd    (ring_rd),
  .ring_banks (ring_banks),
  .step_gnt   (step_gnt),
  .step_bank  (step_bank),
  .rate_req   (rate_req),
  .rate_addr  (rate_addr),
  .rate_gnt   (rate_gnt),
  .lane_bank  (lane_bank)
);
