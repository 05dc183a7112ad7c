`timescale 1ns/1ps

module rdoq_pipe_window_tb;
  rdoq_tb u_tb ();

  // PORT HANDSHAKES
  // Each is taken at the clk edge that completes it, and its time is that
  // edge's.
  int  records = 0;
  int  beats = 0;
  real last_beat_ns = 0.0;

  always @(posedge u_tb.clk) begin
    if (u_tb.rst_n === 1'b1 && u_tb.dec_valid === 1'b1 && u_tb.dec_ready === 1'b1) begin
      records++;
      $display("window: record %0d at %0.3f ns", records, $realtime);
    end
    if (u_tb.rst_n === 1'b1 && u_tb.res_valid === 1'b1 && u_tb.res_ready === 1'b1) begin
      beats++;
      last_beat_ns = $realtime;
    end
  end

  final $display("window: %0d records, %0d residual beats, last beat at %0.3f ns, end at %0.3f ns",
                 records, beats, last_beat_ns, $realtime);
endmodule
