// ============================================================================
// mru_bank_port.sv    Node bank arbiter, macro and read register
// ============================================================================

module mru_bank_port #(
  parameter int BANK        = 0,
  parameter int NUM_THREADS = 6
) (
  input  logic                         clk,
  input  logic                         clk_engine,
  input  logic                         rst_n,
  input  logic                         clear_wait,

  input  logic                         ext_req,
  input  logic                         ext_we,
  input  logic [8:0]                   ext_addr,
  input  logic [31:0]                  ext_wdata,
  input  logic [31:0]                  ext_wmask,

  input  logic                         union_req,
  input  logic [8:0]                   union_addr,
  input  logic                         union_own,
  input  logic [31:0]                  union_wdata,
  output logic                         union_gnt,

  input  logic                         seq_req,
  input  logic [8:0]                   seq_addr,
  output logic                         seq_gnt,

  input  logic [NUM_THREADS-1:0]       thread_req,
  input  logic [NUM_THREADS-1:0]       thread_we,
  input  logic [NUM_THREADS-1:0][11:0] thread_node,
  input  logic [NUM_THREADS-1:0][11:0] thread_wdata,
  output logic [NUM_THREADS-1:0]       thread_gnt,

  output logic [31:0]                  rdata,
  output logic [15:0]                  max_wait
);

  // --------------------------------------------------------------------------
  // Requesters in priority order
  // --------------------------------------------------------------------------

  localparam int          REQUESTERS  = NUM_THREADS + 3;
  localparam int          EXT         = 0;
  localparam int          UNION       = 1;
  localparam int          SEQUENCER   = 2;
  localparam int          FIRST_THREAD = 3;
  localparam logic [31:0] PARENT_MASK = 32'h0000_0fff;
  localparam logic [31:0] RESULT_MASK = 32'h1ff0_0000;
  localparam logic [2:0]  BANK_CODE   = 3'(BANK);

  logic [REQUESTERS-1:0]       request;
  logic [REQUESTERS-1:0]       request_we;
  logic [REQUESTERS-1:0][8:0]  request_addr;
  logic [REQUESTERS-1:0][31:0] request_wdata;
  logic [REQUESTERS-1:0][31:0] request_wmask;
  logic [REQUESTERS-1:0]       grant;
  logic                        blocked;

  always_comb begin
    request[EXT]             = ext_req;
    request_we[EXT]          = ext_we;
    request_addr[EXT]        = ext_addr;
    request_wdata[EXT]       = ext_wdata;
    request_wmask[EXT]       = ext_wmask;

    request[UNION]           = union_req;
    request_we[UNION]        = 1'b1;
    request_addr[UNION]      = union_addr;
    request_wdata[UNION]     = union_wdata;
    request_wmask[UNION]     = union_own ? RESULT_MASK : PARENT_MASK;

    request[SEQUENCER]       = seq_req;
    request_we[SEQUENCER]    = 1'b0;
    request_addr[SEQUENCER]  = seq_addr;
    request_wdata[SEQUENCER] = '0;
    request_wmask[SEQUENCER] = '0;

    for (int i = 0; i < NUM_THREADS; i++) begin
      request[FIRST_THREAD+i]       = thread_req[i] & ({thread_node[i][6], thread_node[i][1:0]} == BANK_CODE);
      request_we[FIRST_THREAD+i]    = thread_we[i];
      request_addr[FIRST_THREAD+i]  = {thread_node[i][11:7], thread_node[i][5:2]};
      request_wdata[FIRST_THREAD+i] = {20'd0, thread_wdata[i]};
      request_wmask[FIRST_THREAD+i] = PARENT_MASK;
    end
  end

  // --------------------------------------------------------------------------
  // Fixed-priority arbiter
  // --------------------------------------------------------------------------

  always_comb begin
    blocked = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      grant[i] = request[i] & ~blocked;
      blocked  = blocked | request[i];
    end
  end

  assign union_gnt  = grant[UNION];
  assign seq_gnt    = grant[SEQUENCER];
  assign thread_gnt = grant[REQUESTERS-1:FIRST_THREAD];

  // --------------------------------------------------------------------------
  // Macro input mux
  // --------------------------------------------------------------------------

  logic        macro_en;
  logic        macro_we;
  logic [8:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_wmask;
  logic [31:0] macro_rdata;

  always_comb begin
    macro_en    = 1'b0;
    macro_we    = 1'b0;
    macro_addr  = '0;
    macro_wdata = '0;
    macro_wmask = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      macro_en    = macro_en | grant[i];
      macro_we    = macro_we | (grant[i] & request_we[i]);
      macro_addr  = macro_addr | ({9{grant[i]}} & request_addr[i]);
      macro_wdata = macro_wdata | ({32{grant[i]}} & request_wdata[i]);
      macro_wmask = macro_wmask | ({32{grant[i]}} & request_wmask[i]);
    end
  end

  mru_sram_node u_sram (
    .clk   (clk),
    .en    (macro_en),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .wmask (macro_wmask),
    .rdata (macro_rdata)
  );

  // --------------------------------------------------------------------------
  // Read-data register
  // --------------------------------------------------------------------------

  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_en & ~macro_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Wait counters and bank maximum
  // --------------------------------------------------------------------------

  // Thread waits are counted in the threads, since a thread waits at one bank
  // at a time and a counter per thread and bank would cost eight times more.
  logic        union_waiting;
  logic        seq_waiting;
  logic [15:0] union_wait;
  logic [15:0] seq_wait;
  logic        max_step;

  assign union_waiting = union_req & ~union_gnt;
  assign seq_waiting   = seq_req & ~seq_gnt;
  assign max_step      = ((union_waiting & (union_wait == max_wait)) | (seq_waiting & (seq_wait == max_wait))) & (max_wait != 16'hffff);

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      union_wait <= '0;
      seq_wait   <= '0;
      max_wait   <= '0;
    end else begin
      if (!union_waiting) begin
        union_wait <= '0;
      end else if (union_wait != 16'hffff) begin
        union_wait <= union_wait + 16'd1;
      end

      if (!seq_waiting) begin
        seq_wait <= '0;
      end else if (seq_wait != 16'hffff) begin
        seq_wait <= seq_wait + 16'd1;
      end

      if (clear_wait) begin
        max_wait <= '0;
      end else if (max_step) begin
        max_wait <= max_wait + 16'd1;
      end
    end
  end

endmodule
