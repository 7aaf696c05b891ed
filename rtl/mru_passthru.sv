// ============================================================================
// mru_passthru.sv : two-stage register slice for the ISP bus
// ============================================================================

module mru_passthru (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [127:0] pt_in_data,
  input  logic [7:0]   pt_in_tag,
  input  logic         pt_in_valid,
  output logic [127:0] pt_out_data,
  output logic [7:0]   pt_out_tag,
  output logic         pt_out_valid
);

  // These flops have no reset, so a clk_px reset never cuts a beat.

  logic         clk_first;
  logic         clk_second;
  logic [127:0] first_data;
  logic [7:0]   first_tag;
  logic         first_valid;

  // ---- Stage 1 (west) ------------------------------------------------------

  mru_clock_gate u_gate_first (
    .clk_in      (clk),
    .enable      (pt_in_valid),
    .test_enable (scan_en),
    .clk_out     (clk_first)
  );

  always_ff @(posedge clk_first) begin
    first_data <= pt_in_data;
    first_tag  <= pt_in_tag;
  end

  always_ff @(posedge clk) begin
    first_valid <= pt_in_valid;
  end

  // ---- Stage 2 (east) ------------------------------------------------------

  mru_clock_gate u_gate_second (
    .clk_in      (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .clk_out     (clk_second)
  );

  always_ff @(posedge clk_second) begin
    pt_out_data <= first_data;
    pt_out_tag  <= first_tag;
  end

  always_ff @(posedge clk) begin
    pt_out_valid <= first_valid;
  end

endmodule
