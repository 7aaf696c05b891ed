// ============================================================================
// gating_duty.sv : enable duty of every clock gate
// ============================================================================

`timescale 1ns/10ps

// The cell's latch is open while clk_in is low, so the enable it holds at a
// rising edge is the enable sampled at that edge.
module gating_duty (
  input logic clk_in,
  input logic enable,
  input logic test_enable,
  input logic clk_out
);

  longint edges         = 0;
  longint enabled_edges = 0;
  longint test_edges    = 0;
  longint passed_edges  = 0;

  always @(posedge clk_in) begin
    edges++;
    if (enable === 1'b1)
      enabled_edges++;
    if (test_enable === 1'b1)
      test_edges++;
  end

  always @(posedge clk_out)
    passed_edges++;

  final
    $display("gate_duty %m edges %0d enabled %0d percent %0.2f test %0d passed %0d", edges, enabled_edges,
             edges == 0 ? 0.0 : 100.0 * enabled_edges / edges, test_edges, passed_edges);

endmodule

bind mru_clock_gate gating_duty u_gating_duty (.*);
