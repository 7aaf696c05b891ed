// ============================================================================
// mru_ctrl.sv : job phase sequencer and clk_px side of the crossings
// ============================================================================

module mru_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // From clk_cfg
  input  logic        start_req,
  input  logic [5:0]  cfg_width_m1,
  input  logic [5:0]  cfg_height_m1,

  // To clk_cfg
  output logic        px_alive,
  output logic        px_busy,
  output logic        px_done,
  output logic [31:0] snapshot_cycles,
  output logic [15:0] snapshot_max_wait,

  // Job size
  output logic [5:0]  roi_width_m1,
  output logic [5:0]  roi_height_m1,

  // Phase handshakes
  output logic        load_start,
  input  logic        load_first_pixel,
  input  logic        load_done,
  output logic        prefix_start,
  input  logic        prefix_done,
  output logic        scatter_start,
  input  logic        scatter_done,
  output logic        clear_start,
  input  logic        clear_busy,
  output logic        uf_start,
  input  logic        uf_done,
  output logic        resolve_start,
  input  logic        resolve_done,
  output logic        output_start,
  input  logic        output_done,
  input  logic        last_transfer,
  input  logic [15:0] max_wait,

  // Clock enables of the phase units
  output logic        loader_clock_enable,
  output logic        sorter_clock_enable,
  output logic        resolve_clock_enable,
  output logic        output_clock_enable,
  output logic        engine_clock_enable
);

  typedef enum logic [3:0] {
    ST_RESET_CLEAR,
    ST_IDLE,
    ST_LOAD,
    ST_PREFIX,
    ST_SCATTER,
    ST_UNION_FIND,
    ST_RESOLVE,
    ST_OUTPUT,
    ST_DRAIN
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        start_armed;
  logic        start_take;
  logic        clear_pending;
  logic        clear_finished;
  logic        job_end;
  logic        counting;
  logic [31:0] cycle_count;
  logic [1:0]  loader_tail;
  logic [1:0]  sorter_tail;
  logic [1:0]  resolve_tail;
  logic [1:0]  output_tail;
  logic [1:0]  engine_tail;
  logic        loader_phase;
  logic        sorter_phase;
  logic        resolve_phase;
  logic        output_phase;
  logic        engine_phase;

  // ---- Start request from clk_cfg ------------------------------------------

  // The synchronizer resets to 1, so a request level left over from before a
  // clk_px reset must first be seen low before the detector arms.
  mru_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (request_sync)
  );

  assign start_take = start_armed & request_sync & (state == ST_IDLE) & clear_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
    end else if (start_take) begin
      start_armed <= 1'b0;
    end else if (!request_sync) begin
      start_armed <= 1'b1;
    end
  end

  // ---- Histogram clear tracking --------------------------------------------

  assign clear_finished = ~clear_pending & ~clear_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (clear_start) begin
      clear_pending <= 1'b1;
    end else if (clear_busy) begin
      clear_pending <= 1'b0;
    end
  end

  // ---- Phase sequence ------------------------------------------------------

  assign job_end = (state == ST_DRAIN) & clear_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= ST_RESET_CLEAR;
      load_start    <= 1'b0;
      prefix_start  <= 1'b0;
      scatter_start <= 1'b0;
      clear_start   <= 1'b0;
      uf_start      <= 1'b0;
      resolve_start <= 1'b0;
      output_start  <= 1'b0;
    end else begin
      load_start    <= 1'b0;
      prefix_start  <= 1'b0;
      scatter_start <= 1'b0;
      clear_start   <= 1'b0;
      uf_start      <= 1'b0;
      resolve_start <= 1'b0;
      output_start  <= 1'b0;
      case (state)
        ST_RESET_CLEAR: begin
          clear_start <= 1'b1;
          state       <= ST_IDLE;
        end
        ST_IDLE: begin
          if (start_take) begin
            load_start <= 1'b1;
            state      <= ST_LOAD;
          end
        end
        ST_LOAD: begin
          if (load_done) begin
            prefix_start <= 1'b1;
            state        <= ST_PREFIX;
          end
        end
        ST_PREFIX: begin
          if (prefix_done) begin
            scatter_start <= 1'b1;
            state         <= ST_SCATTER;
          end
        end
        ST_SCATTER: begin
          if (scatter_done) begin
            uf_start    <= 1'b1;
            clear_start <= 1'b1;
            state       <= ST_UNION_FIND;
          end
        end
        ST_UNION_FIND: begin
          if (uf_done) begin
            resolve_start <= 1'b1;
            state         <= ST_RESOLVE;
          end
        end
        ST_RESOLVE: begin
          if (resolve_done) begin
            output_start <= 1'b1;
            state        <= ST_OUTPUT;
          end
        end
        ST_OUTPUT: begin
          if (output_done) begin
            state <= ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          if (job_end) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ---- Status levels to clk_cfg --------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_alive <= 1'b0;
      px_busy  <= 1'b0;
      px_done  <= 1'b0;
    end else begin
      px_alive <= 1'b1;
      if (start_take) begin
        px_busy <= 1'b1;
        px_done <= 1'b0;
      end else if (job_end) begin
        px_busy <= 1'b0;
        px_done <= 1'b1;
      end
    end
  end

  // ---- ROI size copy -------------------------------------------------------

  // No reset, as for the clk_cfg register it copies.
  always_ff @(posedge clk) begin
    if (start_take) begin
      roi_width_m1  <= cfg_width_m1;
      roi_height_m1 <= cfg_height_m1;
    end
  end

  // ---- Cycle counter -------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting    <= 1'b0;
      cycle_count <= 32'h0;
    end else if (load_first_pixel) begin
      counting    <= 1'b1;
      cycle_count <= 32'h1;
    end else if (counting) begin
      counting    <= ~last_transfer;
      cycle_count <= cycle_count + 32'h1;
    end
  end

  // ---- Job snapshot --------------------------------------------------------

  // No reset, so a clk_px reset never changes a value that clk_cfg is reading.
  always_ff @(posedge clk) begin
    if (job_end) begin
      snapshot_cycles   <= cycle_count;
      snapshot_max_wait <= max_wait;
    end
  end

  // ---- Phase unit clock enables --------------------------------------------

  // Each enable stays on for two cycles after its phase, so that a unit can
  // drop its done pulse and its shared-bus requests back to zero.
  assign loader_phase  = (state == ST_LOAD);
  assign sorter_phase  = (state == ST_PREFIX) | (state == ST_SCATTER) | clear_start | clear_pending | clear_busy;
  assign resolve_phase = (state == ST_RESOLVE);
  assign output_phase  = (state == ST_OUTPUT);
  assign engine_phase  = (state == ST_UNION_FIND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loader_tail  <= 2'b00;
      sorter_tail  <= 2'b00;
      resolve_tail <= 2'b00;
      output_tail  <= 2'b00;
      engine_tail  <= 2'b00;
    end else begin
      loader_tail  <= {loader_tail[0], loader_phase};
      sorter_tail  <= {sorter_tail[0], sorter_phase};
      resolve_tail <= {resolve_tail[0], resolve_phase};
      output_tail  <= {output_tail[0], output_phase};
      engine_tail  <= {engine_tail[0], engine_phase};
    end
  end

  // Gated units also clock during reset, so their flops are reset even when
  // the reset was already low at power-up and no reset edge ever arrives.
  assign loader_clock_enable  = loader_phase | (|loader_tail) | ~rst_n;
  assign sorter_clock_enable  = sorter_phase | (|sorter_tail) | ~rst_n;
  assign resolve_clock_enable = resolve_phase | (|resolve_tail) | ~rst_n;
  assign output_clock_enable  = output_phase | (|output_tail) | ~rst_n;
  assign engine_clock_enable  = engine_phase | (|engine_tail) | ~rst_n;

endmodule
