// ============================================================================
// mru_sorter.sv : histogram prefix sum, index scatter and clear
// ============================================================================

module mru_sorter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             prefix_start,
  input  logic             scatter_start,
  input  logic             clear_start,
  input  logic [5:0]       roi_width_m1,
  input  logic [5:0]       roi_height_m1,
  output logic             prefix_done,
  output logic             scatter_done,
  output logic             clear_busy,

  // Histogram
  output logic             hist_rd_en,
  output logic [7:0]       hist_rd_addr,
  input  logic [15:0]      hist_rd_data,
  output logic             hist_wr_en,
  output logic [7:0]       hist_wr_addr,
  output logic [15:0]      hist_wr_data,

  // Node store
  output logic [7:0]       ext_req,
  output logic [7:0]       ext_we,
  output logic [7:0][8:0]  ext_addr,
  output logic [7:0][31:0] ext_wdata,
  output logic [7:0][31:0] ext_wmask,
  input  logic [7:0][31:0] node_rdata,

  // Sorted-index memory
  output logic             sort_req,
  output logic             sort_we,
  output logic [9:0]       sort_addr,
  output logic [63:0]      sort_wdata,
  output logic [63:0]      sort_wmask
);

  logic        prefix_run;
  logic [7:0]  prefix_bin;
  logic        prefix_rd_en;
  logic [7:0]  prefix_rd_addr;
  logic        prefix_rd_last;
  logic        prefix_data_valid;
  logic        prefix_data_last;
  logic [7:0]  prefix_data_bin;
  logic        prefix_sum_valid;
  logic        prefix_sum_last;
  logic [7:0]  prefix_sum_bin;
  logic [15:0] prefix_sum;
  logic        prefix_write_last;

  logic        scan_run;
  logic [5:0]  scan_x;
  logic [5:0]  scan_y;
  logic        scan_last;
  logic [7:0]  node_req;
  logic [8:0]  node_addr;
  logic        tag1_valid;
  logic        tag1_last;
  logic [11:0] tag1_index;
  logic        tag2_valid;
  logic        tag2_last;
  logic [11:0] tag2_index;
  logic        tag3_valid;
  logic        tag3_last;
  logic [11:0] tag3_index;
  logic [7:0]  tag3_level;
  logic        level_valid;
  logic        level_last;
  logic [11:0] level_index;
  logic [7:0]  level;
  logic        pointer_valid;
  logic        pointer_last;
  logic [11:0] pointer_index;
  logic [7:0]  pointer_bin;
  logic        slot_valid;
  logic        slot_last;
  logic [11:0] slot_index;
  logic [7:0]  slot_bin;
  logic [15:0] slot_read;
  logic [15:0] slot_now;

  logic [8:0]  clear_count;

  logic        history1_valid;
  logic [7:0]  history1_bin;
  logic [15:0] history1_count;
  logic        history2_valid;
  logic [7:0]  history2_bin;
  logic [15:0] history2_count;

  logic        sort_write;
  logic [9:0]  sort_word;
  logic [3:0]  sort_lane;
  logic [11:0] sort_index;
  logic        scatter_write_last;

  // ---- Prefix pass -----------------------------------------------------------

  // Bins are read from 255 down to 0, so the highest level starts at slot 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_run     <= 1'b0;
      prefix_bin     <= 8'hFF;
      prefix_rd_en   <= 1'b0;
      prefix_rd_addr <= 8'h00;
      prefix_rd_last <= 1'b0;
    end else if (prefix_start) begin
      prefix_run     <= 1'b1;
      prefix_bin     <= 8'hFF;
      prefix_rd_en   <= 1'b0;
      prefix_rd_addr <= 8'h00;
      prefix_rd_last <= 1'b0;
    end else begin
      prefix_rd_en   <= prefix_run;
      prefix_rd_addr <= prefix_run ? prefix_bin : 8'h00;
      prefix_rd_last <= prefix_run & (prefix_bin == 8'h00);
      if (prefix_run) begin
        prefix_bin <= prefix_bin - 8'h01;
        if (prefix_bin == 8'h00) begin
          prefix_run <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_data_valid <= 1'b0;
      prefix_data_last  <= 1'b0;
      prefix_sum_valid  <= 1'b0;
      prefix_sum_last   <= 1'b0;
      prefix_write_last <= 1'b0;
    end else begin
      prefix_data_valid <= prefix_rd_en;
      prefix_data_last  <= prefix_rd_last;
      prefix_sum_valid  <= prefix_data_valid;
      prefix_sum_last   <= prefix_data_last;
      prefix_write_last <= prefix_sum_last;
    end
  end

  always_ff @(posedge clk) begin
    prefix_data_bin <= prefix_rd_addr;
    prefix_sum_bin  <= prefix_data_bin;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_sum <= 16'h0000;
    end else if (prefix_start) begin
      prefix_sum <= 16'h0000;
    end else if (prefix_sum_valid) begin
      prefix_sum <= prefix_sum + slot_read;
    end
  end

  // ---- Scatter scan ----------------------------------------------------------

  // Serpentine order: even rows left to right, odd rows right to left.
  assign scan_last = (scan_y == roi_height_m1) & (scan_y[0] ? (scan_x == 6'd0) : (scan_x == roi_width_m1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_run <= 1'b0;
      scan_x   <= 6'd0;
      scan_y   <= 6'd0;
    end else if (scatter_start) begin
      scan_run <= 1'b1;
      scan_x   <= 6'd0;
      scan_y   <= 6'd0;
    end else if (scan_run) begin
      if (scan_last) begin
        scan_run <= 1'b0;
      end
      if (!scan_y[0]) begin
        if (scan_x == roi_width_m1) begin
          scan_y <= scan_y + 6'd1;
        end else begin
          scan_x <= scan_x + 6'd1;
        end
      end else begin
        if (scan_x == 6'd0) begin
          scan_y <= scan_y + 6'd1;
        end else begin
          scan_x <= scan_x - 6'd1;
        end
      end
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
      node_req   <= scan_run ? (8'h01 << {scan_y[0], scan_x[1:0]}) : 8'h00;
      node_addr  <= scan_run ? {scan_y[5:1], scan_x[5:2]} : 9'h000;
      tag1_valid <= scan_run;
      tag1_last  <= scan_run & scan_last;
      tag2_valid <= tag1_valid;
      tag2_last  <= tag1_last;
      tag3_valid <= tag2_valid;
      tag3_last  <= tag2_last;
    end
  end

  always_ff @(posedge clk) begin
    tag1_index <= {scan_y, scan_x};
    tag2_index <= tag1_index;
    tag3_index <= tag2_index;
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

  assign tag3_level = node_rdata[{tag3_index[6], tag3_index[1:0]}][19:12];

  // ---- Level capture ---------------------------------------------------------

  // The level is the histogram read address, so it is zero between pixels.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      level_last  <= 1'b0;
      level       <= 8'h00;
    end else begin
      level_valid <= tag3_valid;
      level_last  <= tag3_last;
      level       <= tag3_valid ? tag3_level : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    level_index <= tag3_index;
  end

  // ---- Histogram read --------------------------------------------------------

  assign hist_rd_en   = prefix_rd_en | level_valid;
  assign hist_rd_addr = prefix_rd_addr | level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_valid <= 1'b0;
      pointer_last  <= 1'b0;
      slot_valid    <= 1'b0;
      slot_last     <= 1'b0;
    end else begin
      pointer_valid <= level_valid;
      pointer_last  <= level_last;
      slot_valid    <= pointer_valid;
      slot_last     <= pointer_last;
    end
  end

  always_ff @(posedge clk) begin
    pointer_index <= level_index;
    pointer_bin   <= level;
    slot_index    <= pointer_index;
    slot_bin      <= pointer_bin;
    slot_read     <= hist_rd_data;
  end

  // ---- Pointer forwarding ----------------------------------------------------

  // A read misses the writes of the three cycles before its data is used:
  // the write now on port B and the two before it. The newest one wins.
  always_comb begin
    if (hist_wr_en && hist_wr_addr == slot_bin) begin
      slot_now = hist_wr_data;
    end else if (history1_valid && history1_bin == slot_bin) begin
      slot_now = history1_count;
    end else if (history2_valid && history2_bin == slot_bin) begin
      slot_now = history2_count;
    end else begin
      slot_now = slot_read;
    end
  end

  // ---- Histogram write -------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_wr_en   <= 1'b0;
      hist_wr_addr <= 8'h00;
      hist_wr_data <= 16'h0000;
    end else if (slot_valid) begin
      hist_wr_en   <= 1'b1;
      hist_wr_addr <= slot_bin;
      hist_wr_data <= slot_now + 16'h0001;
    end else if (prefix_sum_valid) begin
      hist_wr_en   <= 1'b1;
      hist_wr_addr <= prefix_sum_bin;
      hist_wr_data <= prefix_sum;
    end else if (clear_busy && !clear_count[8]) begin
      hist_wr_en   <= 1'b1;
      hist_wr_addr <= clear_count[7:0];
      hist_wr_data <= 16'h0000;
    end else begin
      hist_wr_en   <= 1'b0;
      hist_wr_addr <= 8'h00;
      hist_wr_data <= 16'h0000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else begin
      history1_valid <= hist_wr_en;
      history2_valid <= history1_valid;
    end
  end

  always_ff @(posedge clk) begin
    history1_bin   <= hist_wr_addr;
    history1_count <= hist_wr_data;
    history2_bin   <= history1_bin;
    history2_count <= history1_count;
  end

  // ---- Sorted-index write ----------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_write         <= 1'b0;
      sort_word          <= 10'h000;
      sort_lane          <= 4'h0;
      sort_index         <= 12'h000;
      scatter_write_last <= 1'b0;
    end else if (slot_valid) begin
      sort_write         <= 1'b1;
      sort_word          <= slot_now[11:2];
      sort_lane          <= 4'h1 << slot_now[1:0];
      sort_index         <= slot_index;
      scatter_write_last <= slot_last;
    end else begin
      sort_write         <= 1'b0;
      sort_word          <= 10'h000;
      sort_lane          <= 4'h0;
      sort_index         <= 12'h000;
      scatter_write_last <= 1'b0;
    end
  end

  assign sort_req   = sort_write;
  assign sort_we    = sort_write;
  assign sort_addr  = sort_word;
  assign sort_wdata = {4{4'h0, sort_index}};
  assign sort_wmask = {{16{sort_lane[3]}}, {16{sort_lane[2]}}, {16{sort_lane[1]}}, {16{sort_lane[0]}}};

  // ---- Histogram clear -------------------------------------------------------

  // Busy stays high until the write of bin 255 is on port B.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy  <= 1'b0;
      clear_count <= 9'h000;
    end else if (clear_start) begin
      clear_busy  <= 1'b1;
      clear_count <= 9'h000;
    end else if (clear_busy) begin
      if (clear_count[8]) begin
        clear_busy <= 1'b0;
      end else begin
        clear_count <= clear_count + 9'h001;
      end
    end
  end

  // ---- Done pulses -----------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_done  <= 1'b0;
      scatter_done <= 1'b0;
    end else begin
      prefix_done  <= prefix_write_last;
      scatter_done <= scatter_write_last;
    end
  end

endmodule
