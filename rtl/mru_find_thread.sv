// ============================================================================
// mru_find_thread.sv    Root search with path compression
// ============================================================================

module mru_find_thread #(
  parameter int TAG_WIDTH      = 5,
  parameter int COMPRESS_DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 start,
  input  logic [11:0]          start_node,
  input  logic [11:0]          start_child,
  input  logic [7:0]           start_mask,
  input  logic [TAG_WIDTH-1:0] start_tag,
  output logic                 idle,

  output logic                 result_valid,
  input  logic                 result_ack,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [11:0]          result_root,
  output logic [7:0]           result_value,
  output logic                 result_below,

  output logic                 bank_req,
  output logic                 bank_we,
  output logic [11:0]          bank_node,
  output logic [11:0]          bank_wdata,
  input  logic                 bank_gnt,
  input  logic [7:0][31:0]     node_rdata,

  output logic [15:0]          wait_count
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    ACCESS,
    RETURN,
    COMPARE,
    COMPRESS
  } state_t;

  localparam int COUNT_BITS = $clog2(COMPRESS_DEPTH + 1);

  state_t                                state;
  logic [11:0]                           address;
  logic [11:0]                           child;
  logic [7:0]                            pixel_mask;
  logic [11:0]                           word_parent;
  logic [7:0]                            word_value;
  logic [COMPRESS_DEPTH-1:0][11:0]       trail;
  logic [COUNT_BITS-1:0]                 trail_count;
  logic [2:0]                            bank;
  logic                                  at_root;
  logic                                  trail_full;

  assign bank       = {address[6], address[1:0]};
  assign at_root    = (word_parent == address);
  assign trail_full = (trail_count == COUNT_BITS'(COMPRESS_DEPTH));

  // --------------------------------------------------------------------------
  // Bank request
  // --------------------------------------------------------------------------

  assign idle       = (state == IDLE) & ~result_valid;
  assign bank_req   = (state == REQUEST) | (state == COMPRESS);
  assign bank_we    = (state == COMPRESS);
  assign bank_node  = address;
  assign bank_wdata = result_root;

  // --------------------------------------------------------------------------
  // Thread clock
  // --------------------------------------------------------------------------

  // An idle thread without a result loads nothing, and its wait count is
  // already zero, so its clock stops until the next start.
  logic clock_enable;
  logic clk_thread;

  assign clock_enable = start | (state != IDLE) | result_valid | ~rst_n;

  mru_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .clk_out     (clk_thread)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_thread or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      trail_count  <= '0;
      result_valid <= 1'b0;
    end else begin
      if (result_ack) begin
        result_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            trail_count <= '0;
            state       <= REQUEST;
          end
        end

        REQUEST: begin
          if (bank_gnt) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          state <= RETURN;
        end

        RETURN: begin
          state <= COMPARE;
        end

        COMPARE: begin
          if (at_root) begin
            result_valid <= 1'b1;
            if (trail_count != '0) begin
              state <= COMPRESS;
            end else begin
              state <= IDLE;
            end
          end else begin
            if (!trail_full) begin
              trail_count <= trail_count + 1'b1;
            end
            state <= REQUEST;
          end
        end

        COMPRESS: begin
          if (bank_gnt) begin
            trail_count <= trail_count - 1'b1;
            if (trail_count == COUNT_BITS'(1)) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_thread) begin
    case (state)
      IDLE: begin
        if (start) begin
          address    <= start_node;
          child      <= start_child;
          pixel_mask <= start_mask;
          result_tag <= start_tag;
        end
      end

      RETURN: begin
        word_parent <= node_rdata[bank][11:0];
        word_value  <= node_rdata[bank][27:20];
      end

      // The node whose parent is not the root goes on the trail. When the
      // root is reached, the address register walks the trail instead.
      COMPARE: begin
        if (at_root) begin
          result_root  <= address;
          result_value <= word_value;
          result_below <= (word_value < pixel_mask);
          address      <= trail[0];
        end else begin
          if (!trail_full) begin
            trail[trail_count] <= child;
          end
          child   <= address;
          address <= word_parent;
        end
      end

      COMPRESS: begin
        if (bank_gnt) begin
          address <= trail[1 % COMPRESS_DEPTH];
          for (int i = 0; i < COMPRESS_DEPTH - 1; i++) begin
            trail[i] <= trail[i+1];
          end
        end
      end

      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Wait counter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_thread or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!(bank_req & ~bank_gnt)) begin
      wait_count <= '0;
    end else if (wait_count != 16'hffff) begin
      wait_count <= wait_count + 16'd1;
    end
  end

endmodule
