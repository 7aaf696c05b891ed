// ============================================================================
// thread_miter.sv : 125 MHz grade's find thread against its mutant
// ============================================================================

module thread_miter (
  input logic             rst_n,
  input logic             scan_en,
  input logic             engine_enable,
  input logic             start,
  input logic [11:0]      start_node,
  input logic [11:0]      start_child,
  input logic [7:0]       start_mask,
  input logic [4:0]       start_tag,
  input logic             result_ack,
  input logic             bank_gnt,
  input logic [7:0][31:0] node_rdata
);

  // ---- Clock ---------------------------------------------------------------

  // The clock is a register of the solver's own step, so that the thread's
  // clock gate and asynchronous reset are modelled as they are built.
  (* gclk *) logic global_clock;
  logic            clk = 1'b0;

  always @(posedge global_clock)
    clk <= !clk;

  // The engine clock is gated by a free enable, so that the loss count is
  // held to every pattern of engine cycles and not only the free-running one.
  logic clk_engine;

  mru_clock_gate u_engine_gate (
    .clk_in      (clk),
    .enable      (engine_enable),
    .test_enable (1'b0),
    .clk_out     (clk_engine)
  );

  // ---- Threads ---------------------------------------------------------------

  logic [1:0]       idle;
  logic [1:0]       result_valid;
  logic [1:0][4:0]  result_tag;
  logic [1:0][11:0] result_root;
  logic [1:0][7:0]  result_value;
  logic [1:0]       result_below;
  logic [1:0]       bank_req;
  logic [1:0]       bank_we;
  logic [1:0][11:0] bank_node;
  logic [1:0][11:0] bank_wdata;
  logic [1:0][15:0] wait_count;
  logic [1:0]       starving;

  thread_rtl #(
    .TAG_WIDTH (5)
  ) u_rtl (
    .clk, .clk_engine, .rst_n, .scan_en, .start, .start_node, .start_child, .start_mask, .start_tag,
    .idle         (idle[0]),
    .result_valid (result_valid[0]),
    .result_ack,
    .result_tag   (result_tag[0]),
    .result_root  (result_root[0]),
    .result_value (result_value[0]),
    .result_below (result_below[0]),
    .bank_req     (bank_req[0]),
    .bank_we      (bank_we[0]),
    .bank_node    (bank_node[0]),
    .bank_wdata   (bank_wdata[0]),
    .bank_gnt, .node_rdata,
    .wait_count   (wait_count[0]),
    .starving     (starving[0])
  );

  thread_mutant #(
    .TAG_WIDTH (5),
    .MUTANT    (1'b1)
  ) u_mutant (
    .clk, .clk_engine, .rst_n, .scan_en, .start, .start_node, .start_child, .start_mask, .start_tag,
    .idle         (idle[1]),
    .result_valid (result_valid[1]),
    .result_ack,
    .result_tag   (result_tag[1]),
    .result_root  (result_root[1]),
    .result_value (result_value[1]),
    .result_below (result_below[1]),
    .bank_req     (bank_req[1]),
    .bank_we      (bank_we[1]),
    .bank_node    (bank_node[1]),
    .bank_wdata   (bank_wdata[1]),
    .bank_gnt, .node_rdata,
    .wait_count   (wait_count[1]),
    .starving     (starving[1])
  );

  // ---- Outputs ---------------------------------------------------------------

  always @* begin
    assert (idle[0] == idle[1]);
    assert (result_valid[0] == result_valid[1]);
    assert (result_tag[0] == result_tag[1]);
    assert (result_root[0] == result_root[1]);
    assert (result_value[0] == result_value[1]);
    assert (result_below[0] == result_below[1]);
    assert (bank_req[0] == bank_req[1]);
    assert (bank_we[0] == bank_we[1]);
    assert (bank_node[0] == bank_node[1]);
    assert (bank_wdata[0] == bank_wdata[1]);
    assert (wait_count[0] == wait_count[1]);
    assert (starving[0] == starving[1]);
  end

endmodule

// ----------------------------------------------------------------------------
// Clock gate cell
// ----------------------------------------------------------------------------

// The kit's latch and AND, written out because the kit's model is a
// primitive that the solver does not read
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
