// ============================================================================
// four_state.sv : control outputs known after reset
// ============================================================================

`timescale 1ns/10ps

module four_state;

  localparam real PX_PERIOD  = 10.0;
  localparam real CFG_PERIOD = 25.0;
  localparam int  RESET_CFG_CYCLES = 8;
  localparam int  RUN_PX_CYCLES    = 400;

  // --------------------------------------------------------------------------
  // Clocks and stimulus
  // --------------------------------------------------------------------------

  logic clk_px  = 1'b0;
  logic clk_cfg = 1'b0;

  // clk_cfg starts off a whole step of clk_px, since the two are asynchronous.
  always #(PX_PERIOD / 2) clk_px = ~clk_px;
  initial begin
    #3.7;
    forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
  end

  logic         rst_px_n    = 1'b1;
  logic         rst_cfg_n   = 1'b1;
  logic         roi_valid   = 1'b0;
  logic [15:0]  roi_data    = 16'h0000;
  logic         res_ready   = 1'b0;
  logic         cfg_req     = 1'b0;
  logic         cfg_we      = 1'b0;
  logic [7:0]   cfg_addr    = 8'h00;
  logic [31:0]  cfg_wdata   = 32'h0;
  logic [127:0] pt_in_data  = 128'h0;
  logic [7:0]   pt_in_tag   = 8'h00;
  logic         pt_in_valid = 1'b0;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [7:0]   scan_in     = 8'h00;

  logic         roi_ready;
  logic         res_valid;
  logic [7:0]   res_data;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         irq_done;
  logic [127:0] pt_out_data;
  logic [7:0]   pt_out_tag;
  logic         pt_out_valid;
  logic [7:0]   scan_out;

  mru dut (.*);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Outputs are sampled at the falling edge of their own clock, from the
  // third cycle of reset on. pt_out_valid has no reset and is checked once
  // two clk_px edges have passed with pt_in_valid known.
  bit      checking;
  int      px_edges;
  int      samples [string];
  int      unknown [string];
  realtime first_unknown [string];

  function automatic void check(string name, logic value);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0) begin
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge clk_px) begin
    px_edges++;
    if (checking) begin
      check("roi_ready", roi_ready);
      check("res_valid", res_valid);
      foreach (scan_out[chain]) begin
        check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
    if (px_edges > 2) begin
      check("pt_out_valid", pt_out_valid);
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      check("cfg_ack", cfg_ack);
      check("irq_done", irq_done);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int errors;

    #(CFG_PERIOD / 4);
    rst_px_n  = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (3) @(posedge clk_px);
    checking = 1'b1;

    // Resets are released apart, each well after the specification's minimum.
    repeat (RESET_CFG_CYCLES) @(posedge clk_cfg);
    #1.3 rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_px);
    #2.1 rst_px_n = 1'b1;

    // The pass-through toggles, and one STATUS read runs on the register port.
    fork
      repeat (RUN_PX_CYCLES) begin
        @(posedge clk_px);
        #1 pt_in_valid = $urandom_range(1);
      end
      begin
        repeat (10) @(posedge clk_cfg);
        #1 cfg_addr = 8'h04;
        cfg_req = 1'b1;
        @(posedge clk_cfg);
        #1 cfg_req = 1'b0;
      end
    join

    errors = 0;
    foreach (samples[name]) begin
      if (unknown[name] == 0) begin
        $display("%6d samples  %6d unknown  %s", samples[name], 0, name);
      end else begin
        $display("%6d samples  %6d unknown  %s, first at %0.1f ns", samples[name], unknown[name], name,
                 first_unknown[name]);
        errors++;
      end
    end
    if (samples.num() != 13 || errors != 0) begin
      $error("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
