// ============================================================================
// port_trace.sv : trace of every output port of the block
// ============================================================================

`timescale 1ns/10ps

module mru_port_trace (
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
  int     handle = 0;
  string  folder;
  string  line;
  string  last_line = "";

  initial
    if ($value$plusargs("port_trace=%s", folder)) begin
      handle = $fopen({folder, "/ports.trace"}, "w");
      if (handle == 0)
        $fatal(1, "port trace: cannot write %s/ports.trace", folder);
    end

  // Values are taken at the rising edge of clk_px, before any flop of the
  // edge has updated, and a line is written only when a value changes. Every
  // bit counts, valid or not.
  always @(posedge clk_px) begin
    line = $sformatf("roi_ready=%b res_valid=%b res_data=%h cfg_ack=%b cfg_rdata=%h irq_done=%b pt_out_valid=%b pt_out_tag=%h pt_out_data=%h scan_out=%h",
                     roi_ready, res_valid, res_data, cfg_ack, cfg_rdata, irq_done, pt_out_valid, pt_out_tag,
                     pt_out_data, scan_out);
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

bind mru mru_port_trace u_port_trace (.*);
