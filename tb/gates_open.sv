// ============================================================================
// gates_open.sv : clock gate wrapper with every gate open
// ============================================================================

module mru_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  assign clk_out = clk_in;

endmodule
