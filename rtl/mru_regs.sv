// ============================================================================
// mru_regs.sv : register file and clk_cfg side of the crossings
// ============================================================================

module mru_regs #(
  parameter int NUM_THREADS = 6,
  parameter int WINDOW      = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        irq_done,

  // To clk_px
  output logic        start_req,
  output logic [5:0]  roi_width_m1,
  output logic [5:0]  roi_height_m1,

  // From clk_px
  input  logic        px_alive,
  input  logic        px_busy,
  input  logic        px_done,
  input  logic [31:0] snapshot_cycles,
  input  logic [15:0] snapshot_max_wait
);

  localparam logic [5:0] WORD_CTRL       = 6'h00;
  localparam logic [5:0] WORD_STATUS     = 6'h01;
  localparam logic [5:0] WORD_ROI_SIZE   = 6'h02;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'h04;
  localparam logic [5:0] WORD_CYCLES     = 6'h05;
  localparam logic [5:0] WORD_MAX_WAIT   = 6'h06;
  localparam logic [5:0] WORD_ID         = 6'h07;

  localparam logic [15:0] ID_CODE        = 16'h4D52;

  logic [5:0]  word;
  logic        access;
  logic        write;
  logic        read;
  logic        alive_sync;
  logic        busy_sync;
  logic        done_sync;
  logic        busy_flag;
  logic        busy;
  logic        done;
  logic        done_armed;
  logic        done_rise;
  logic        job_seen;
  logic        start_write;
  logic        start_accept;
  logic        irq_enable;
  logic        irq_pending;
  logic        irq_clear;
  logic [31:0] read_value;

  // ---- Access decode -------------------------------------------------------

  // A request shown during the clk_cfg reset, or before its synchronizer
  // releases, is no access. The ROI size flops have no reset and would
  // otherwise take it.
  assign word   = cfg_addr[7:2];
  assign access = cfg_req & ~cfg_ack & rst_n;
  assign write  = access & cfg_we;
  assign read   = access & ~cfg_we;

  // ---- Status from clk_px --------------------------------------------------

  // The status synchronizer has no reset. It then holds the true clk_px levels
  // through a clk_cfg reset, and the armed done detector below cannot mistake
  // a cleared synchronizer for a new low.
  mru_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({px_done, px_busy, px_alive}),
    .q     ({done_sync, busy_sync, alive_sync})
  );

  assign busy      = busy_flag | busy_sync;
  assign done      = done_sync & ~busy;
  assign done_rise = done_armed & done_sync & job_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_armed <= 1'b0;
    end else begin
      done_armed <= ~done_sync;
    end
  end

  // Busy and done cross as separate bits, so the end of the job before a
  // START can reach done_sync after the START is taken. Only a done that
  // follows the synchronized busy of a job started since the START counts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_seen <= 1'b0;
    end else if (start_accept) begin
      job_seen <= 1'b0;
    end else if (busy_sync) begin
      job_seen <= 1'b1;
    end
  end

  // ---- Start handshake -----------------------------------------------------

  assign start_write  = write & (word == WORD_CTRL) & cfg_wdata[0];
  assign start_accept = start_write & ~busy & alive_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_req <= 1'b0;
    end else if (start_accept) begin
      start_req <= 1'b1;
    end else if (busy_sync | ~alive_sync) begin
      start_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_flag <= 1'b0;
    end else if (start_accept) begin
      busy_flag <= 1'b1;
    end else if (done_rise | ~alive_sync) begin
      busy_flag <= 1'b0;
    end
  end

  // ---- ROI size ------------------------------------------------------------

  // No reset, so a clk_cfg reset never changes a size that clk_px is copying.
  always_ff @(posedge clk) begin
    if (write & (word == WORD_ROI_SIZE) & ~busy) begin
      roi_width_m1  <= cfg_wdata[5:0];
      roi_height_m1 <= cfg_wdata[13:8];
    end
  end

  // ---- Interrupt -----------------------------------------------------------

  assign irq_clear = write & (word == WORD_IRQ_STATUS) & cfg_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
    end else if (write & (word == WORD_IRQ_ENABLE)) begin
      irq_enable <= cfg_wdata[0];
    end
  end

  // Only a job started since the last clk_cfg reset raises the interrupt.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_pending <= 1'b0;
    end else if (done_rise & busy_flag) begin
      irq_pending <= 1'b1;
    end else if (irq_clear) begin
      irq_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_done <= 1'b0;
    end else begin
      irq_done <= irq_enable & irq_pending;
    end
  end

  // ---- Read mux ------------------------------------------------------------

  // The snapshot flops belong to clk_px. They are read only while the
  // synchronized done is high, which is when they are stable.
  always_comb begin
    read_value = 32'h0;
    case (word)
      WORD_STATUS:     read_value = {30'h0, done, busy};
      WORD_ROI_SIZE:   read_value = {18'h0, roi_height_m1, 2'h0, roi_width_m1};
      WORD_IRQ_ENABLE: read_value = {31'h0, irq_enable};
      WORD_IRQ_STATUS: read_value = {31'h0, irq_pending};
      WORD_CYCLES:     read_value = done ? snapshot_cycles : 32'h0;
      WORD_MAX_WAIT:   read_value = done ? {16'h0, snapshot_max_wait} : 32'h0;
      WORD_ID:         read_value = {ID_CODE, 8'(WINDOW), 8'(NUM_THREADS)};
      default:         read_value = 32'h0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'h0;
    end else begin
      cfg_ack   <= access;
      cfg_rdata <= read ? read_value : 32'h0;
    end
  end

endmodule
