`timescale 1ns/1ps

module rdoq_gate_tb;
  localparam int LANES = rdoq_pkg::LANES;
  localparam int QUIET_CYCLES = 8;           // no block held and no beat offered
  localparam int RESET_CYCLES = 16;          // after rst_n rises, with margin for the synchronizer

  rdoq_tb u_tb ();

  // IDLE CYCLES
  // The same strobe as the bench's monitor, in the clock's low phase, where a gate's latch passes
  // its enable.
  bit     engine_idle = 0;
  int     quiet = 0;
  longint idle_checked = 0;
  int     kernel_gates = 0;
  event   gate_strobe;

  always @(u_tb.strobe) begin
    if (u_tb.rst_n === 1'b1 && u_tb.checking && u_tb.in_beat == 0 && !u_tb.res_valid
        && u_tb.expect_dec.size() == 0 && u_tb.expect_lvl.size() == 0 && u_tb.expect_coef.size() == 0)
      quiet++;
    else
      quiet = 0;
    engine_idle = quiet >= QUIET_CYCLES && u_tb.since_rise > RESET_CYCLES;
    if (engine_idle) idle_checked++;
    -> gate_strobe;
  end

  // GATES FOUND
  initial begin
    #1;
    $display("kernel clock gates: %0d found", kernel_gates);
    if (kernel_gates != LANES)
      u_tb.fail($sformatf("%0d kernel clock gates found, %0d expected", kernel_gates, LANES));
  end

  // The bench's last line is its verdict, so this prints only on a failure.
  final begin
    if (idle_checked == 0) begin
      $display("BENCH FAIL: no idle cycle in which to check the kernel clock gates");
      $error("kernel clock gates unchecked");
    end
  end

endmodule

// KERNEL CLOCK GATE CHECK
// Bound into the kit's clock-gate cell, which the RTL and the netlists keep under its RTL name.
module rdoq_gate_check (
  input logic enable,
  input logic test_enable
);

  string path;
  bit    kernel = 0;

  function automatic bit contains(string text, string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  initial begin
    path = $sformatf("%m");
    kernel = contains(path, "u_kernel.u_gate");
    if (kernel) rdoq_gate_tb.kernel_gates++;
  end

  always @(rdoq_gate_tb.gate_strobe) begin
    if (kernel && rdoq_gate_tb.engine_idle && test_enable === 1'b0 && enable !== 1'b0)
      rdoq_gate_tb.u_tb.fail($sformatf("kernel clock gate enabled (%b) while the engine is idle, in %s", enable, path));
  end

endmodule

bind ICGx1_ASAP7_75t_R rdoq_gate_check u_gate_check (
  .enable      (ENA),
  .test_enable (SE)
);
