// ============================================================================
// mru_union_find.sv    Union-find engine over the eight node banks
// ============================================================================

module mru_union_find #(
  parameter int NUM_THREADS = 6,
  parameter int WINDOW      = 4
) (
  input  logic             clk,
  input  logic             clk_engine,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [5:0]       roi_width_m1,
  input  logic [5:0]       roi_height_m1,
  input  logic             uf_start,
  output logic             uf_busy,
  output logic             uf_done,

  output logic             sort_req,
  output logic [9:0]       sort_addr,
  input  logic [63:0]      sort_rdata,

  input  logic [7:0]       ext_req,
  input  logic [7:0]       ext_we,
  input  logic [7:0][8:0]  ext_addr,
  input  logic [7:0][31:0] ext_wdata,
  input  logic [7:0][31:0] ext_wmask,
  output logic [7:0][31:0] node_rdata,

  output logic [15:0]      max_wait
);

  localparam int SLOT_BITS  = (WINDOW > 1) ? $clog2(WINDOW) : 1;
  localparam int TAG_WIDTH  = SLOT_BITS + 3;
  localparam int TABLE_SIZE = WINDOW + 1;

  // --------------------------------------------------------------------------
  // Pixel count
  // --------------------------------------------------------------------------

  // The count is built by shift and add over seven cycles after uf_start,
  // which keeps a 7 x 7 multiplier out of a single-cycle path.
  logic [12:0] pixel_total;
  logic [12:0] addend;
  logic [6:0]  rows_left;
  logic        counting;
  logic        run_start;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      counting  <= 1'b0;
      run_start <= 1'b0;
      rows_left <= '0;
    end else begin
      run_start <= 1'b0;
      if (uf_start) begin
        counting  <= 1'b1;
        rows_left <= {1'b0, roi_height_m1} + 7'd1;
      end else if (counting) begin
        rows_left <= rows_left >> 1;
        if (rows_left[6:1] == '0) begin
          counting  <= 1'b0;
          run_start <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    if (uf_start) begin
      pixel_total <= '0;
      addend      <= {7'd0, roi_width_m1} + 13'd1;
    end else if (counting) begin
      if (rows_left[0]) begin
        pixel_total <= pixel_total + addend;
      end
      addend <= addend << 1;
    end
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic [7:0]                            seq_req;
  logic [7:0][8:0]                       seq_addr;
  logic [7:0]                            seq_gnt;

  logic [7:0]                            union_req;
  logic [7:0][8:0]                       union_addr;
  logic [7:0]                            union_own;
  logic [31:0]                           union_wdata;
  logic [7:0]                            union_gnt;

  logic [NUM_THREADS-1:0]                thread_idle;
  logic [NUM_THREADS-1:0]                thread_start;
  logic [11:0]                           thread_node;
  logic [11:0]                           thread_child;
  logic [7:0]                            thread_mask;
  logic [TAG_WIDTH-1:0]                  thread_tag;
  logic [NUM_THREADS-1:0]                result_valid;
  logic [NUM_THREADS-1:0]                result_ack;
  logic [NUM_THREADS-1:0][TAG_WIDTH-1:0] result_tag;
  logic [NUM_THREADS-1:0][11:0]          result_root;
  logic [NUM_THREADS-1:0][7:0]           result_value;
  logic [NUM_THREADS-1:0]                result_below;
  logic [NUM_THREADS-1:0]                thread_req;
  logic [NUM_THREADS-1:0]                thread_we;
  logic [NUM_THREADS-1:0][11:0]          thread_addr;
  logic [NUM_THREADS-1:0][11:0]          thread_wdata;
  logic [NUM_THREADS-1:0]                thread_gnt;
  logic [7:0][NUM_THREADS-1:0]           bank_thread_gnt;
  logic [NUM_THREADS-1:0][15:0]          thread_wait;

  logic [WINDOW-1:0]                     slot_complete;
  logic [WINDOW-1:0][11:0]               slot_pixel;
  logic [WINDOW-1:0][7:0]                slot_mask;
  logic [WINDOW-1:0][7:0]                slot_value;
  logic [WINDOW-1:0][7:0]                slot_live;
  logic [WINDOW-1:0]                     slot_saturated;
  logic [WINDOW-1:0][7:0][11:0]          slot_root;
  logic [WINDOW-1:0][7:0][7:0]           slot_root_value;
  logic                                  retire;
  logic [TABLE_SIZE-1:0]                 recent_valid;
  logic [TABLE_SIZE-1:0][11:0]           recent_pixel;
  logic [7:0][15:0]                      bank_max_wait;
  logic                                  union_done;

  mru_sequencer #(
    .NUM_THREADS (NUM_THREADS),
    .WINDOW      (WINDOW),
    .SLOT_BITS   (SLOT_BITS),
    .TAG_WIDTH   (TAG_WIDTH),
    .TABLE_SIZE  (TABLE_SIZE)
  ) u_sequencer (
    .clk             (clk),
    .clk_engine      (clk_engine),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (run_start),
    .pixel_total     (pixel_total),
    .roi_width_m1    (roi_width_m1),
    .roi_height_m1   (roi_height_m1),
    .sort_req        (sort_req),
    .sort_addr       (sort_addr),
    .sort_rdata      (sort_rdata),
    .bank_req        (seq_req),
    .bank_addr       (seq_addr),
    .bank_gnt        (seq_gnt),
    .node_rdata      (node_rdata),
    .thread_idle     (thread_idle),
    .thread_start    (thread_start),
    .thread_node     (thread_node),
    .thread_child    (thread_child),
    .thread_mask     (thread_mask),
    .thread_tag      (thread_tag),
    .result_valid    (result_valid),
    .result_ack      (result_ack),
    .result_tag      (result_tag),
    .result_root     (result_root),
    .result_value    (result_value),
    .result_below    (result_below),
    .slot_complete   (slot_complete),
    .slot_pixel      (slot_pixel),
    .slot_mask       (slot_mask),
    .slot_value      (slot_value),
    .slot_live       (slot_live),
    .slot_saturated  (slot_saturated),
    .slot_root       (slot_root),
    .slot_root_value (slot_root_value),
    .retire          (retire),
    .recent_valid    (recent_valid),
    .recent_pixel    (recent_pixel)
  );

  for (genvar i = 0; i < NUM_THREADS; i++) begin : g_thread
    mru_find_thread #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_thread (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .start        (thread_start[i]),
      .start_node   (thread_node),
      .start_child  (thread_child),
      .start_mask   (thread_mask),
      .start_tag    (thread_tag),
      .idle         (thread_idle[i]),
      .result_valid (result_valid[i]),
      .result_ack   (result_ack[i]),
      .result_tag   (result_tag[i]),
      .result_root  (result_root[i]),
      .result_value (result_value[i]),
      .result_below (result_below[i]),
      .bank_req     (thread_req[i]),
      .bank_we      (thread_we[i]),
      .bank_node    (thread_addr[i]),
      .bank_wdata   (thread_wdata[i]),
      .bank_gnt     (thread_gnt[i]),
      .node_rdata   (node_rdata),
      .wait_count   (thread_wait[i])
    );
  end

  mru_union #(
    .WINDOW     (WINDOW),
    .SLOT_BITS  (SLOT_BITS),
    .TABLE_SIZE (TABLE_SIZE)
  ) u_union (
    .clk             (clk),
    .clk_engine      (clk_engine),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (run_start),
    .pixel_total     (pixel_total),
    .threads_idle    (&thread_idle),
    .slot_complete   (slot_complete),
    .slot_pixel      (slot_pixel),
    .slot_mask       (slot_mask),
    .slot_value      (slot_value),
    .slot_live       (slot_live),
    .slot_saturated  (slot_saturated),
    .slot_root       (slot_root),
    .slot_root_value (slot_root_value),
    .retire          (retire),
    .bank_req        (union_req),
    .bank_addr       (union_addr),
    .bank_own        (union_own),
    .bank_wdata      (union_wdata),
    .bank_gnt        (union_gnt),
    .done            (union_done),
    .recent_valid    (recent_valid),
    .recent_pixel    (recent_pixel)
  );

  for (genvar k = 0; k < 8; k++) begin : g_bank
    mru_bank_port #(
      .BANK        (k),
      .NUM_THREADS (NUM_THREADS)
    ) u_port (
      .clk          (clk),
      .clk_engine   (clk_engine),
      .rst_n        (rst_n),
      .clear_wait   (uf_start),
      .ext_req      (ext_req[k]),
      .ext_we       (ext_we[k]),
      .ext_addr     (ext_addr[k]),
      .ext_wdata    (ext_wdata[k]),
      .ext_wmask    (ext_wmask[k]),
      .union_req    (union_req[k]),
      .union_addr   (union_addr[k]),
      .union_own    (union_own[k]),
      .union_wdata  (union_wdata),
      .union_gnt    (union_gnt[k]),
      .seq_req      (seq_req[k]),
      .seq_addr     (seq_addr[k]),
      .seq_gnt      (seq_gnt[k]),
      .thread_req   (thread_req),
      .thread_we    (thread_we),
      .thread_node  (thread_addr),
      .thread_wdata (thread_wdata),
      .thread_gnt   (bank_thread_gnt[k]),
      .rdata        (node_rdata[k]),
      .max_wait     (bank_max_wait[k])
    );
  end

  always_comb begin
    thread_gnt = '0;
    for (int k = 0; k < 8; k++) begin
      thread_gnt = thread_gnt | bank_thread_gnt[k];
    end
  end

  // --------------------------------------------------------------------------
  // Busy and done
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      uf_busy <= 1'b0;
    end else if (uf_start) begin
      uf_busy <= 1'b1;
    end else if (union_done) begin
      uf_busy <= 1'b0;
    end
  end

  assign uf_done = union_done;

  // --------------------------------------------------------------------------
  // Longest wait
  // --------------------------------------------------------------------------

  // Every source grows by at most one a cycle, so the maximum steps when any
  // source reaches it plus one.
  logic [15:0] max_next;
  logic        max_step;

  assign max_next = max_wait + 16'd1;

  always_comb begin
    max_step = 1'b0;
    for (int k = 0; k < 8; k++) begin
      max_step = max_step | (bank_max_wait[k] == max_next);
    end
    for (int i = 0; i < NUM_THREADS; i++) begin
      max_step = max_step | (thread_wait[i] == max_next);
    end
  end

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      max_wait <= '0;
    end else if (uf_start) begin
      max_wait <= '0;
    end else if (max_step && max_wait != 16'hffff) begin
      max_wait <= max_next;
    end
  end

endmodule
