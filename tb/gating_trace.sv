// ============================================================================
// gating_trace.sv : cycle traces of the ports and SRAM inputs
// ============================================================================

`timescale 1ns/10ps

// ----------------------------------------------------------------------------
// Trace file of one monitor
// ----------------------------------------------------------------------------

package gating_trace_pkg;

  // One file per monitor, named after its instance path, so that the order
  // in which monitors run within a time step cannot reorder the lines.
  function automatic int open_trace(string path, string extension = "trace");
    string folder;
    string name = path;
    int    handle;

    if (!$value$plusargs("gating_trace=%s", folder))
      return 0;
    for (int i = 0; i < name.len(); i++)
      if (name[i] == "[" || name[i] == "]")
        name[i] = "_";
    handle = $fopen({folder, "/", name, ".", extension}, "w");
    if (handle == 0)
      $fatal(1, "gating trace: cannot write %s/%s.%s", folder, name, extension);
    return handle;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// Output ports of the block
// ----------------------------------------------------------------------------

module gating_port_trace (
  input logic         clk_px,
  input logic         roi_ready,
  input logic         res_valid,
  input logic [7:0]   res_data,
  input logic         cfg_ack,
  input logic [31:0]  cfg_rdata,
  input logic         irq_done,
  input logic [127:0] pt_out_data,
  input logic [7:0]   pt_out_tag,
  input logic         pt_out_valid,
  input logic [7:0]   scan_out
);

  longint cycle = 0;
  int     handle;
  string  line;
  string  last_line = "";

  initial
    handle = gating_trace_pkg::open_trace($sformatf("%m"));

  // jobs of the bench, so that a difference can be given its image
  int    job_handle;
  string last_job = "";

  initial
    job_handle = gating_trace_pkg::open_trace("bench", "jobs");

  // Values are taken at the rising edge, before any flop of the edge has
  // updated, and a line is written only when the values change.
  //
  // The pass-through's data stages hold between beats only because their
  // gates close, so with open gates they follow the input. Their data and
  // tag are therefore compared only with pt_out_valid high.
  always @(posedge clk_px) begin
    line = $sformatf("roi_ready=%b res_valid=%b res_data=%h cfg_ack=%b cfg_rdata=%h irq_done=%b pt_out_valid=%b pt_out_tag=%s pt_out_data=%s scan_out=%h",
                     roi_ready, res_valid, res_data, cfg_ack, cfg_rdata, irq_done, pt_out_valid,
                     pt_out_valid === 1'b1 ? $sformatf("%h", pt_out_tag) : "-",
                     pt_out_valid === 1'b1 ? $sformatf("%h", pt_out_data) : "-", scan_out);
    if (handle != 0 && line != last_line)
      $fdisplay(handle, "%0d %s", cycle, line);
    last_line = line;

    if (job_handle != 0 && $root.mru_tb.job_name != last_job) begin
      $fdisplay(job_handle, "%0d %s", cycle, $root.mru_tb.job_name);
      last_job = $root.mru_tb.job_name;
    end
    cycle++;
  end

  final
    if (handle != 0) begin
      $fdisplay(handle, "%0d end", cycle);
      $fclose(handle);
      $fclose(job_handle);
    end

endmodule

// ----------------------------------------------------------------------------
// Inputs of one SRAM port
// ----------------------------------------------------------------------------

// The port's own clock is watched too. An access counts only if the port's
// clock rose at the same clk_px edge, so a gate that drops the edge of an
// access shows as clocked=0, while a dropped edge of an idle cycle does not.
module gating_sram_trace #(
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS    = 32,
  parameter int MASK_BITS    = 32
) (
  input logic                    clk_px,
  input logic                    clk,
  input logic                    en,
  input logic                    we,
  input logic [ADDRESS_BITS-1:0] addr,
  input logic [DATA_BITS-1:0]    wdata,
  input logic [MASK_BITS-1:0]    wmask
);

  longint  cycle = 0;
  int      handle;
  string   sample;
  string   line;
  string   last_line = "";
  logic    sample_en;
  realtime edge_time = -1.0;
  realtime clock_time = -1.0;

  initial
    handle = gating_trace_pkg::open_trace($sformatf("%m"));

  always @(posedge clk)
    clock_time = $realtime;

  always @(posedge clk_px) begin
    edge_time = $realtime;
    sample_en = en;
    sample    = $sformatf("en=%b we=%b addr=%h wdata=%h wmask=%h", en, we, addr, wdata, wmask);
  end

  // written half a cycle later, when the port's clock has certainly risen
  always @(negedge clk_px)
    if (edge_time >= 0.0) begin
      line = $sformatf("%s clocked=%b", sample, sample_en & (clock_time == edge_time));
      if (handle != 0 && line != last_line)
        $fdisplay(handle, "%0d %s", cycle, line);
      last_line = line;
      cycle++;
    end

  final
    if (handle != 0) begin
      $fdisplay(handle, "%0d end", cycle);
      $fclose(handle);
    end

endmodule

// ----------------------------------------------------------------------------
// Monitors in every instance of the block and its SRAM wrappers
// ----------------------------------------------------------------------------

bind mru gating_port_trace u_gating_trace (.*);

bind mru_sram_node gating_sram_trace #(
  .ADDRESS_BITS (9),
  .DATA_BITS    (32),
  .MASK_BITS    (32)
) u_gating_trace (
  .clk_px (mru.clk_px),
  .clk    (clk),
  .en     (en),
  .we     (we),
  .addr   (addr),
  .wdata  (wdata),
  .wmask  (wmask)
);

bind mru_sram_sort gating_sram_trace #(
  .ADDRESS_BITS (10),
  .DATA_BITS    (64),
  .MASK_BITS    (64)
) u_gating_trace (
  .clk_px (mru.clk_px),
  .clk    (clk),
  .en     (en),
  .we     (we),
  .addr   (addr),
  .wdata  (wdata),
  .wmask  (wmask)
);

// Read port A and write port B, each traced as a port of its own
bind mru_sram_hist gating_sram_trace #(
  .ADDRESS_BITS (8),
  .DATA_BITS    (1),
  .MASK_BITS    (1)
) u_gating_trace_read (
  .clk_px (mru.clk_px),
  .clk    (clk),
  .en     (rd_en),
  .we     (1'b0),
  .addr   (rd_addr),
  .wdata  (1'b0),
  .wmask  (1'b0)
);

bind mru_sram_hist gating_sram_trace #(
  .ADDRESS_BITS (8),
  .DATA_BITS    (16),
  .MASK_BITS    (1)
) u_gating_trace_write (
  .clk_px (mru.clk_px),
  .clk    (clk),
  .en     (wr_en),
  .we     (wr_en),
  .addr   (wr_addr),
  .wdata  (wr_data),
  .wmask  (1'b1)
);
