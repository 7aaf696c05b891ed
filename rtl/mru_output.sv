// ============================================================================
// mru_output.sv : raster read-out to the result stream
// ============================================================================

module mru_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [5:0]       roi_width_m1,
  input  logic [5:0]       roi_height_m1,
  output logic             done,
  output logic             last_transfer,

  // Node store
  output logic [7:0]       ext_req,
  output logic [7:0]       ext_we,
  output logic [7:0][8:0]  ext_addr,
  output logic [7:0][31:0] ext_wdata,
  output logic [7:0][31:0] ext_wmask,
  input  logic [7:0][31:0] node_rdata,

  // Result stream
  output logic             res_valid,
  output logic [7:0]       res_data,
  input  logic             res_ready
);

  localparam int DEPTH = 8;

  logic       scan_run;
  logic [5:0] x;
  logic [5:0] y;
  logic       scan_last;
  logic       issue;
  logic [3:0] credits_used;

  logic [7:0] node_req;
  logic [8:0] node_addr;
  logic       tag1_valid;
  logic       tag1_last;
  logic [2:0] tag1_bank;
  logic       tag2_valid;
  logic       tag2_last;
  logic [2:0] tag2_bank;
  logic       tag3_valid;
  logic       tag3_last;
  logic [2:0] tag3_bank;
  logic [7:0] tag3_value;

  logic [7:0] fifo_value [DEPTH];
  logic       fifo_last [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       fifo_empty;
  logic       output_load;
  logic       pop;
  logic       res_last;

  // ---- Raster scan -----------------------------------------------------------

  // Every read holds a FIFO entry from issue until it moves to the output
  // register, so the FIFO never overflows whatever res_ready does.
  assign scan_last = (x == roi_width_m1) & (y == roi_height_m1);
  assign issue     = scan_run & (credits_used != 4'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_run <= 1'b0;
      x        <= 6'd0;
      y        <= 6'd0;
    end else if (start) begin
      scan_run <= 1'b1;
      x        <= 6'd0;
      y        <= 6'd0;
    end else if (issue) begin
      if (scan_last) begin
        scan_run <= 1'b0;
      end
      if (x == roi_width_m1) begin
        x <= 6'd0;
        y <= y + 6'd1;
      end else begin
        x <= x + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= 4'd0;
    end else begin
      credits_used <= credits_used + {3'd0, issue} - {3'd0, pop};
    end
  end

  // ---- Node word read --------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_req   <= 8'h00;
      node_addr  <= 9'h000;
      tag1_valid <= 1'b0;
      tag1_last  <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_last  <= 1'b0;
      tag3_valid <= 1'b0;
      tag3_last  <= 1'b0;
    end else begin
      node_req   <= issue ? (8'h01 << {y[0], x[1:0]}) : 8'h00;
      node_addr  <= issue ? {y[5:1], x[5:2]} : 9'h000;
      tag1_valid <= issue;
      tag1_last  <= issue & scan_last;
      tag2_valid <= tag1_valid;
      tag2_last  <= tag1_last;
      tag3_valid <= tag2_valid;
      tag3_last  <= tag2_last;
    end
  end

  always_ff @(posedge clk) begin
    tag1_bank <= {y[0], x[1:0]};
    tag2_bank <= tag1_bank;
    tag3_bank <= tag2_bank;
  end

  assign ext_req = node_req;
  assign ext_we  = 8'h00;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      ext_addr[bank]  = node_addr;
      ext_wdata[bank] = 32'h0;
      ext_wmask[bank] = 32'h0;
    end
  end

  assign tag3_value = node_rdata[tag3_bank][27:20];

  // ---- Result FIFO -----------------------------------------------------------

  assign fifo_empty  = (write_pointer == read_pointer);
  assign output_load = ~res_valid | res_ready;
  assign pop         = output_load & ~fifo_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else begin
      if (tag3_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag3_valid) begin
      fifo_value[write_pointer[2:0]] <= tag3_value;
      fifo_last[write_pointer[2:0]]  <= tag3_last;
    end
  end

  // ---- Output register -------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= 8'h00;
      res_last  <= 1'b0;
    end else if (pop) begin
      res_valid <= 1'b1;
      res_data  <= fifo_value[read_pointer[2:0]];
      res_last  <= fifo_last[read_pointer[2:0]];
    end else if (res_ready) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end
  end

  assign last_transfer = res_valid & res_ready & res_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= last_transfer;
    end
  end

endmodule
