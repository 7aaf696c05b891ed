// ============================================================================
// mru_loader.sv : ROI intake, node words and level histogram
// ============================================================================

module mru_loader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [5:0]       roi_width_m1,
  input  logic [5:0]       roi_height_m1,

  // ROI stream
  input  logic             roi_valid,
  input  logic [15:0]      roi_data,
  output logic             roi_ready,
  output logic             first_pixel,
  output logic             done,

  // Node store
  output logic [7:0]       ext_req,
  output logic [7:0]       ext_we,
  output logic [7:0][8:0]  ext_addr,
  output logic [7:0][31:0] ext_wdata,
  output logic [7:0][31:0] ext_wmask,

  // Histogram
  output logic             hist_rd_en,
  output logic [7:0]       hist_rd_addr,
  input  logic [15:0]      hist_rd_data,
  output logic             hist_wr_en,
  output logic [7:0]       hist_wr_addr,
  output logic [15:0]      hist_wr_data
);

  logic        accept;
  logic        first_pending;
  logic [5:0]  x;
  logic [5:0]  y;
  logic        last_pixel;

  logic        pixel_valid;
  logic        pixel_last;
  logic [11:0] pixel_index;
  logic [7:0]  pixel_mask;
  logic [7:0]  pixel_marker;
  logic [7:0]  pixel_value;
  logic [2:0]  pixel_bank;

  logic [7:0]  node_req;
  logic [8:0]  node_addr;
  logic [31:0] node_word;

  logic        read_valid;
  logic        read_last;
  logic [7:0]  read_bin;
  logic        count_valid;
  logic        count_last;
  logic [7:0]  count_bin;
  logic [15:0] count_read;
  logic [15:0] count_now;
  logic        write_last;
  logic        history1_valid;
  logic [7:0]  history1_bin;
  logic [15:0] history1_count;
  logic        history2_valid;
  logic [7:0]  history2_bin;
  logic [15:0] history2_count;

  // ---- ROI stream ------------------------------------------------------------

  assign accept      = roi_valid & roi_ready;
  assign first_pixel = accept & first_pending;
  assign last_pixel  = (x == roi_width_m1) & (y == roi_height_m1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roi_ready     <= 1'b0;
      first_pending <= 1'b0;
      x             <= 6'd0;
      y             <= 6'd0;
    end else if (start) begin
      roi_ready     <= 1'b1;
      first_pending <= 1'b1;
      x             <= 6'd0;
      y             <= 6'd0;
    end else if (accept) begin
      first_pending <= 1'b0;
      if (last_pixel) begin
        roi_ready <= 1'b0;
      end
      if (x == roi_width_m1) begin
        x <= 6'd0;
        y <= y + 6'd1;
      end else begin
        x <= x + 6'd1;
      end
    end
  end

  // ---- Pixel register --------------------------------------------------------

  // The mask doubles as the histogram read address, so it is held at zero
  // between pixels to keep the shared bus clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_last  <= 1'b0;
      pixel_mask  <= 8'h00;
    end else begin
      pixel_valid <= accept;
      pixel_last  <= accept & last_pixel;
      pixel_mask  <= accept ? roi_data[15:8] : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pixel_index  <= {y, x};
      pixel_marker <= roi_data[7:0];
    end
  end

  assign pixel_value = (pixel_marker < pixel_mask) ? pixel_marker : pixel_mask;
  assign pixel_bank  = {pixel_index[6], pixel_index[1:0]};

  // ---- Node word write -------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_req  <= 8'h00;
      node_addr <= 9'h000;
      node_word <= 32'h0;
    end else if (pixel_valid) begin
      node_req  <= 8'h01 << pixel_bank;
      node_addr <= {pixel_index[11:7], pixel_index[5:2]};
      node_word <= {4'h0, pixel_value, pixel_mask, pixel_index};
    end else begin
      node_req  <= 8'h00;
      node_addr <= 9'h000;
      node_word <= 32'h0;
    end
  end

  assign ext_req = node_req;
  assign ext_we  = node_req;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      ext_addr[bank]  = node_addr;
      ext_wdata[bank] = node_word;
      ext_wmask[bank] = {32{node_req[bank]}};
    end
  end

  // ---- Histogram read --------------------------------------------------------

  assign hist_rd_en   = pixel_valid;
  assign hist_rd_addr = pixel_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_last   <= 1'b0;
      count_valid <= 1'b0;
      count_last  <= 1'b0;
    end else begin
      read_valid  <= pixel_valid;
      read_last   <= pixel_last;
      count_valid <= read_valid;
      count_last  <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    read_bin   <= pixel_mask;
    count_bin  <= read_bin;
    count_read <= hist_rd_data;
  end

  // ---- Count forwarding ------------------------------------------------------

  // A read misses the writes of the three cycles before its data is used:
  // the write now on port B and the two before it. The newest one wins.
  always_comb begin
    if (hist_wr_en && hist_wr_addr == count_bin) begin
      count_now = hist_wr_data;
    end else if (history1_valid && history1_bin == count_bin) begin
      count_now = history1_count;
    end else if (history2_valid && history2_bin == count_bin) begin
      count_now = history2_count;
    end else begin
      count_now = count_read;
    end
  end

  // ---- Histogram write -------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_wr_en     <= 1'b0;
      hist_wr_addr   <= 8'h00;
      hist_wr_data   <= 16'h0000;
      write_last     <= 1'b0;
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
      done           <= 1'b0;
    end else begin
      hist_wr_en     <= count_valid;
      hist_wr_addr   <= count_valid ? count_bin : 8'h00;
      hist_wr_data   <= count_valid ? count_now + 16'h0001 : 16'h0000;
      write_last     <= count_last;
      history1_valid <= hist_wr_en;
      history2_valid <= history1_valid;
      done           <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    history1_bin   <= hist_wr_addr;
    history1_count <= hist_wr_data;
    history2_bin   <= history1_bin;
    history2_count <= history1_count;
  end

endmodule
