// ============================================================================
// scan_shift.sv : shift test through every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_shift;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 50.0;

  // --------------------------------------------------------------------------
  // Block under test
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        roi_ready;
  logic        res_valid;
  logic [7:0]  res_data;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        irq_done;
  logic [127:0] pt_out_data;
  logic [7:0]  pt_out_tag;
  logic        pt_out_valid;

  always #(PERIOD / 2) clk = ~clk;

  mru dut (
    .clk_px       (clk),
    .clk_cfg      (clk),
    .rst_px_n     (1'b1),
    .rst_cfg_n    (1'b1),
    .roi_valid    (1'b0),
    .roi_data     (16'h0000),
    .roi_ready    (roi_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (1'b0),
    .cfg_req      (1'b0),
    .cfg_we       (1'b0),
    .cfg_addr     (8'h00),
    .cfg_wdata    (32'h0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .irq_done     (irq_done),
    .pt_in_data   (128'h0),
    .pt_in_tag    (8'h00),
    .pt_in_valid  (1'b0),
    .pt_out_data  (pt_out_data),
    .pt_out_tag   (pt_out_tag),
    .pt_out_valid (pt_out_valid),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Traced chain lengths
  // --------------------------------------------------------------------------

  int traced [CHAINS];
  int scan_flops;
  int chained_flops;
  int depth;

  initial begin
    depth = 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), traced[chain])) begin
        $fatal(1, "no traced length for chain %0d", chain);
      end
      if (traced[chain] > depth) begin
        depth = traced[chain];
      end
    end
    void'($value$plusargs("scan_flops=%d", scan_flops));
    void'($value$plusargs("chained_flops=%d", chained_flops));
    depth += 16;
  end

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // Each chain sees an alternating run, a walking one across the eight scan
  // inputs and a pseudo-random tail. The tail makes the delay unique, and the
  // walking one gives each chain its own bits, so crossed chains fail too.
  logic [7:0] pattern [];
  logic [7:0] captured [];

  function automatic void build_pattern();
    logic [31:0] lfsr = 32'hACE1_2468;
    pattern = new[2 * depth + 64];
    foreach (pattern[n]) begin
      if (n < depth) begin
        pattern[n] = n % 2 ? 8'hAA : 8'h55;
      end else if (n < 2 * depth) begin
        pattern[n] = 8'h01 << (n % 8);
      end else begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[n] = lfsr[7:0] ^ lfsr[23:16];
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // The input changes and the output is sampled at the falling edge, so
  // captured[n] holds pattern[n - length] for a chain of that length.
  initial begin
    int cycles;
    int errors;
    int measured;

    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = 8'h00;
    #1;
    build_pattern();
    cycles   = pattern.size() + depth;
    captured = new[cycles];

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      captured[n] = scan_out;
      scan_in     = n < pattern.size() ? pattern[n] : 8'h00;
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = 0;
      for (int delay = 1; delay + pattern.size() <= cycles && measured == 0; delay++) begin
        bit matched;
        matched = 1'b1;
        for (int n = 0; n < pattern.size() && matched; n++) begin
          matched = captured[n + delay][chain] === pattern[n][chain];
        end
        if (matched) begin
          measured = delay;
        end
      end
      $display("chain %0d  traced %5d  measured %5d  %s", chain, traced[chain], measured,
               measured != 0 && measured == traced[chain] ? "pass" : "FAIL");
      if (measured == 0 || measured != traced[chain]) begin
        errors++;
      end
    end

    $display("scan flops %0d, in chains %0d, pattern %0d bits, %0d shift cycles",
             scan_flops, chained_flops, pattern.size(), cycles);
    if (scan_flops == 0 || chained_flops != scan_flops) begin
      errors++;
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
