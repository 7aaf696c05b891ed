// ============================================================================
// mru_sequencer.sv    Pixel admission, neighbour reads and find dispatch
// ============================================================================

module mru_sequencer #(
  parameter int NUM_THREADS = 6,
  parameter int WINDOW      = 4,
  parameter int SLOT_BITS   = (WINDOW > 1) ? $clog2(WINDOW) : 1,
  parameter int TAG_WIDTH   = SLOT_BITS + 3,
  parameter int TABLE_SIZE  = WINDOW + 1
) (
  input  logic                                  clk,
  input  logic                                  clk_engine,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  start,
  input  logic [12:0]                           pixel_total,
  input  logic [5:0]                            roi_width_m1,
  input  logic [5:0]                            roi_height_m1,

  output logic                                  sort_req,
  output logic [9:0]                            sort_addr,
  input  logic [63:0]                           sort_rdata,

  output logic [7:0]                            bank_req,
  output logic [7:0][8:0]                       bank_addr,
  input  logic [7:0]                            bank_gnt,
  input  logic [7:0][31:0]                      node_rdata,

  input  logic [NUM_THREADS-1:0]                thread_idle,
  output logic [NUM_THREADS-1:0]                thread_start,
  output logic [11:0]                           thread_node,
  output logic [11:0]                           thread_child,
  output logic [7:0]                            thread_mask,
  output logic [TAG_WIDTH-1:0]                  thread_tag,
  input  logic [NUM_THREADS-1:0]                result_valid,
  output logic [NUM_THREADS-1:0]                result_ack,
  input  logic [NUM_THREADS-1:0][TAG_WIDTH-1:0] result_tag,
  input  logic [NUM_THREADS-1:0][11:0]          result_root,
  input  logic [NUM_THREADS-1:0][7:0]           result_value,
  input  logic [NUM_THREADS-1:0]                result_below,

  output logic [WINDOW-1:0]                     slot_complete,
  output logic [WINDOW-1:0][11:0]               slot_pixel,
  output logic [WINDOW-1:0][7:0]                slot_mask,
  output logic [WINDOW-1:0][7:0]                slot_value,
  output logic [WINDOW-1:0][7:0]                slot_live,
  output logic [WINDOW-1:0]                     slot_saturated,
  output logic [WINDOW-1:0][7:0][11:0]          slot_root,
  output logic [WINDOW-1:0][7:0][7:0]           slot_root_value,
  input  logic                                  retire,

  input  logic [TABLE_SIZE-1:0]                 recent_valid,
  input  logic [TABLE_SIZE-1:0][11:0]           recent_pixel
);

  // --------------------------------------------------------------------------
  // Neighbour positions
  // --------------------------------------------------------------------------

  // Positions 0 to 7 are up-left, up, up-right, left, right, down-left, down
  // and down-right. The union unit takes them in pairs (0,1), (2,3), (4,5),
  // (6,7), so that the usual processed set of a plateau fills two pairs.
  localparam logic [1:0] CAND_NONE = 2'd0;
  localparam logic [1:0] CAND_NEED = 2'd1;
  localparam logic [1:0] CAND_FIND = 2'd2;
  localparam logic [1:0] CAND_DONE = 2'd3;

  function automatic logic signed [1:0] offset_x(input int pos);
    case (pos)
      0, 3, 5: offset_x = -2'sd1;
      2, 4, 7: offset_x = 2'sd1;
      default: offset_x = 2'sd0;
    endcase
  endfunction

  function automatic logic signed [1:0] offset_y(input int pos);
    case (pos)
      0, 1, 2: offset_y = -2'sd1;
      5, 6, 7: offset_y = 2'sd1;
      default: offset_y = 2'sd0;
    endcase
  endfunction

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(WINDOW - 1)) begin
      next_slot = '0;
    end else begin
      next_slot = slot + 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sorted index fetch
  // --------------------------------------------------------------------------

  logic                 active;
  logic [10:0]          fetch_word;
  logic                 fetch_more;
  logic                 word_waiting;
  logic [63:0]          index_word;
  logic [1:0]           index_lane;
  logic                 index_valid;
  logic                 index_load;
  logic [11:0]          index;
  logic [12:0]          admitted;
  logic                 admit;
  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS:0]   occupied;
  logic                 read_busy;
  logic                 read_finish;

  assign fetch_more = ({fetch_word, 2'b00} < pixel_total);
  assign index      = index_word[16*index_lane +: 12];
  assign admit      = active & index_valid & (~read_busy | read_finish) & (occupied != (SLOT_BITS+1)'(WINDOW));
  assign index_load = word_waiting & (~index_valid | (admit & (index_lane == 2'd3)));
  assign sort_req   = active & fetch_more & (~word_waiting | index_load);
  assign sort_addr  = fetch_word[9:0];

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      fetch_word   <= '0;
      word_waiting <= 1'b0;
      index_valid  <= 1'b0;
      index_lane   <= '0;
      admitted     <= '0;
      tail         <= '0;
      head         <= '0;
      occupied     <= '0;
    end else if (start) begin
      active       <= (pixel_total != '0);
      fetch_word   <= '0;
      word_waiting <= 1'b0;
      index_valid  <= 1'b0;
      index_lane   <= '0;
      admitted     <= '0;
      tail         <= '0;
      head         <= '0;
      occupied     <= '0;
    end else begin
      if (sort_req) begin
        fetch_word <= fetch_word + 1'b1;
      end
      word_waiting <= sort_req | (word_waiting & ~index_load);

      if (index_load) begin
        index_valid <= 1'b1;
        index_lane  <= '0;
      end else if (admit) begin
        index_lane <= index_lane + 1'b1;
        if (index_lane == 2'd3) begin
          index_valid <= 1'b0;
        end
      end

      if (admit) begin
        admitted <= admitted + 1'b1;
        tail     <= next_slot(tail);
        if (admitted + 1'b1 == pixel_total) begin
          active <= 1'b0;
        end
      end

      if (retire) begin
        head <= next_slot(head);
      end
      occupied <= occupied + (SLOT_BITS+1)'(admit) - (SLOT_BITS+1)'(retire);
    end
  end

  always_ff @(posedge clk_engine) begin
    if (index_load) begin
      index_word <= sort_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  // Each bank carries at most two reads of a pixel. The first is the row of
  // the pixel or the row above, the second the row below, which shares its
  // banks with the row above.
  logic [7:0]           first_setup;
  logic [7:0]           second_setup;
  logic [7:0][3:0]      column_setup;
  logic [5:0]           admit_x;
  logic [5:0]           admit_y;
  logic [5:0]           admit_x_left;
  logic [5:0]           admit_x_right;
  logic [5:0]           admit_y_up;
  logic [5:0]           admit_y_down;

  logic [SLOT_BITS-1:0] read_slot;
  logic [5:0]           read_x;
  logic [5:0]           read_y;
  logic [7:0]           first_pending;
  logic [7:0]           second_pending;
  logic [7:0][3:0]      read_column;
  logic [4:0]           row_mid;
  logic [4:0]           row_up;
  logic [4:0]           row_down;
  logic [7:0]           first_next;
  logic [7:0]           second_next;

  assign admit_x       = index[5:0];
  assign admit_y       = index[11:6];
  assign admit_x_left  = admit_x - 6'd1;
  assign admit_x_right = admit_x + 6'd1;
  assign admit_y_up    = admit_y - 6'd1;
  assign admit_y_down  = admit_y + 6'd1;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [1:0] offset;
      logic       column_ok;
      logic [2:0] bank_code;

      bank_code = 3'(k);
      offset    = bank_code[1:0] - admit_x[1:0];
      case (offset)
        2'd0: begin
          column_ok       = 1'b1;
          column_setup[k] = admit_x[5:2];
        end
        2'd1: begin
          column_ok       = (admit_x != roi_width_m1);
          column_setup[k] = admit_x_right[5:2];
        end
        2'd3: begin
          column_ok       = (admit_x != 6'd0);
          column_setup[k] = admit_x_left[5:2];
        end
        default: begin
          column_ok       = 1'b0;
          column_setup[k] = admit_x[5:2];
        end
      endcase

      if (bank_code[2] == admit_y[0]) begin
        first_setup[k]  = column_ok;
        second_setup[k] = 1'b0;
      end else begin
        first_setup[k]  = column_ok & (admit_y != 6'd0);
        second_setup[k] = column_ok & (admit_y != roi_height_m1);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [4:0] row;

      if (!first_pending[k]) begin
        row = row_down;
      end else if ((k >= 4) == read_y[0]) begin
        row = row_mid;
      end else begin
        row = row_up;
      end
      bank_addr[k] = {row, read_column[k]};
    end
  end

  // A new pixel is admitted in the cycle of the last grant. The sequencer
  // ranks above the threads, so its grants depend only on ext and union
  // requests and this path stays short.
  assign bank_req    = first_pending | second_pending;
  assign first_next  = first_pending & ~bank_gnt;
  assign second_next = second_pending & ~(bank_gnt & ~first_pending);
  assign read_finish = read_busy & ((first_next | second_next) == 8'd0);

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      read_busy      <= 1'b0;
      first_pending  <= '0;
      second_pending <= '0;
    end else if (start) begin
      read_busy      <= 1'b0;
      first_pending  <= '0;
      second_pending <= '0;
    end else if (admit) begin
      read_busy      <= 1'b1;
      first_pending  <= first_setup;
      second_pending <= second_setup;
    end else begin
      read_busy      <= read_busy & ~read_finish;
      first_pending  <= first_next;
      second_pending <= second_next;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (admit) begin
      read_slot   <= tail;
      read_x      <= admit_x;
      read_y      <= admit_y;
      read_column <= column_setup;
      row_mid     <= admit_y[5:1];
      row_up      <= admit_y_up[5:1];
      row_down    <= admit_y_down[5:1];
    end
  end

  // --------------------------------------------------------------------------
  // Return pipeline and capture
  // --------------------------------------------------------------------------

  logic [7:0]           access_valid;
  logic [7:0]           access_second;
  logic                 access_last;
  logic [SLOT_BITS-1:0] access_slot;
  logic [5:0]           access_x;
  logic [5:0]           access_y;
  logic [7:0]           capture_valid;
  logic [7:0]           capture_second;
  logic                 capture_last;
  logic [SLOT_BITS-1:0] capture_slot;
  logic [5:0]           capture_x;
  logic [5:0]           capture_y;
  logic                 eval_valid;
  logic [SLOT_BITS-1:0] eval_slot;
  logic [5:0]           eval_x;
  logic [5:0]           eval_y;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      access_valid  <= '0;
      access_last   <= 1'b0;
      capture_valid <= '0;
      capture_last  <= 1'b0;
      eval_valid    <= 1'b0;
    end else begin
      access_valid  <= bank_gnt;
      access_last   <= read_finish;
      capture_valid <= access_valid;
      capture_last  <= access_last;
      eval_valid    <= capture_last;
    end
  end

  always_ff @(posedge clk_engine) begin
    access_second  <= ~first_pending;
    access_slot    <= read_slot;
    access_x       <= read_x;
    access_y       <= read_y;
    capture_second <= access_second;
    capture_slot   <= access_slot;
    capture_x      <= access_x;
    capture_y      <= access_y;
    eval_slot      <= capture_slot;
    eval_x         <= capture_x;
    eval_y         <= capture_y;
  end

  // Words are kept by row and bank column: value [27:20], mask [19:12],
  // parent [11:0] and the processed flag [28].
  logic [3:0][28:0] mid_word;
  logic [3:0][28:0] up_word;
  logic [3:0][28:0] down_word;

  always_ff @(posedge clk_engine) begin
    for (int c = 0; c < 4; c++) begin
      logic [2:0] same_bank;
      logic [2:0] other_bank;

      same_bank  = {capture_y[0], 2'(c)};
      other_bank = {~capture_y[0], 2'(c)};
      if (capture_valid[same_bank]) begin
        mid_word[c] <= node_rdata[same_bank][28:0];
      end
      if (capture_valid[other_bank] && !capture_second[other_bank]) begin
        up_word[c] <= node_rdata[other_bank][28:0];
      end
      if (capture_valid[other_bank] && capture_second[other_bank]) begin
        down_word[c] <= node_rdata[other_bank][28:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Evaluation
  // --------------------------------------------------------------------------

  logic [15:0]          own_word;
  logic [7:0]           own_mask;
  logic [7:0]           own_value;
  logic [7:0][1:0]      eval_state;
  logic [7:0][11:0]     eval_node;
  logic [7:0][7:0]      eval_value;
  logic [7:0]           eval_below;
  logic [7:0][11:0]     eval_neighbour;
  logic [7:0]           eval_processed;
  logic [7:0]           eval_flagged;
  logic [7:0][7:0]      eval_level;
  logic [7:0][11:0]     eval_parent;
  logic [7:0]           eval_covered;

  function automatic logic adjacent(input int first, input int second);
    int ddx;
    int ddy;

    ddx = int'(offset_x(first)) - int'(offset_x(second));
    ddy = int'(offset_y(first)) - int'(offset_y(second));
    adjacent = (ddx >= -1) && (ddx <= 1) && (ddy >= -1) && (ddy <= 1);
  endfunction

  // Whether neighbour other comes after neighbour pos in processing order
  function automatic logic later(input int pos, input int other);
    logic row_even;

    if (eval_level[other] != eval_level[pos]) begin
      later = (eval_level[other] < eval_level[pos]);
    end else if (offset_y(other) != offset_y(pos)) begin
      later = (offset_y(other) > offset_y(pos));
    end else begin
      row_even = ~(eval_y[0] ^ (offset_y(pos) != 0));
      later    = row_even ? (offset_x(other) > offset_x(pos)) : (offset_x(other) < offset_x(pos));
    end
  endfunction

  assign own_word  = mid_word[eval_x[1:0]][27:12];
  assign own_mask  = own_word[7:0];
  assign own_value = own_word[15:8];

  always_comb begin
    for (int pos = 0; pos < 8; pos++) begin
      logic [5:0]  nx;
      logic [5:0]  ny;
      logic        in_roi;
      logic        earlier;
      logic [28:0] word;

      nx = eval_x + 6'(offset_x(pos));
      ny = eval_y + 6'(offset_y(pos));

      in_roi = 1'b1;
      if (offset_x(pos) < 0 && eval_x == 6'd0) begin
        in_roi = 1'b0;
      end
      if (offset_x(pos) > 0 && eval_x == roi_width_m1) begin
        in_roi = 1'b0;
      end
      if (offset_y(pos) < 0 && eval_y == 6'd0) begin
        in_roi = 1'b0;
      end
      if (offset_y(pos) > 0 && eval_y == roi_height_m1) begin
        in_roi = 1'b0;
      end

      if (offset_y(pos) < 0) begin
        word    = up_word[nx[1:0]];
        earlier = 1'b1;
      end else if (offset_y(pos) > 0) begin
        word    = down_word[nx[1:0]];
        earlier = 1'b0;
      end else begin
        word    = mid_word[nx[1:0]];
        earlier = (offset_x(pos) < 0) ? ~eval_y[0] : eval_y[0];
      end

      eval_neighbour[pos] = {ny, nx};
      eval_level[pos]     = word[19:12];
      eval_flagged[pos]   = in_roi & word[28];
      eval_processed[pos] = in_roi & ((word[19:12] > own_mask) | ((word[19:12] == own_mask) & earlier));
      eval_value[pos]     = word[27:20];
      eval_below[pos]     = (word[27:20] < own_mask);
      eval_parent[pos]    = word[11:0];
    end
  end

  // Of two adjacent processed neighbours, the later one was united with the
  // earlier one's root when it was processed, or both roots hold a value of
  // at least the own mask. Only the latest of each adjacent group is kept.
  always_comb begin
    for (int pos = 0; pos < 8; pos++) begin
      eval_covered[pos] = 1'b0;
      for (int other = 0; other < 8; other++) begin
        if (other != pos && adjacent(pos, other)) begin
          eval_covered[pos] = eval_covered[pos] | (eval_processed[other] & later(pos, other));
        end
      end
    end
  end

  always_comb begin
    for (int pos = 0; pos < 8; pos++) begin
      if (!eval_processed[pos] || eval_covered[pos]) begin
        eval_state[pos] = CAND_NONE;
        eval_node[pos]  = eval_parent[pos];
      end else if (eval_parent[pos] == eval_neighbour[pos]) begin
        eval_state[pos] = CAND_DONE;
        eval_node[pos]  = eval_neighbour[pos];
      end else begin
        eval_state[pos] = CAND_NEED;
        eval_node[pos]  = eval_parent[pos];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Find dispatch
  // --------------------------------------------------------------------------

  logic                   pick_found;
  logic [SLOT_BITS-1:0]   pick_slot;
  logic [2:0]             pick_pos;
  logic                   pick_take;
  logic                   dispatch_valid;
  logic [SLOT_BITS-1:0]   dispatch_slot;
  logic [2:0]             dispatch_pos;
  logic                   dispatch_fire;
  logic [NUM_THREADS-1:0] thread_choice;
  logic [WINDOW-1:0][7:0][1:0] cand_state;
  logic [WINDOW-1:0][7:0]      cand_below;

  // Oldest slot first, so that the slot at the head completes first
  always_comb begin
    logic [SLOT_BITS-1:0] slot;

    pick_found = 1'b0;
    pick_slot  = '0;
    pick_pos   = '0;
    slot       = head;
    for (int j = 0; j < WINDOW; j++) begin
      for (int pos = 0; pos < 8; pos++) begin
        if (!pick_found && cand_state[slot][pos] == CAND_NEED) begin
          pick_found = 1'b1;
          pick_slot  = slot;
          pick_pos   = 3'(pos);
        end
      end
      slot = next_slot(slot);
    end
  end

  always_comb begin
    logic taken;

    taken = 1'b0;
    for (int i = 0; i < NUM_THREADS; i++) begin
      thread_choice[i] = thread_idle[i] & ~taken;
      taken            = taken | thread_idle[i];
    end
  end

  assign dispatch_fire = dispatch_valid & (thread_idle != '0);
  assign pick_take     = pick_found & (~dispatch_valid | dispatch_fire);
  assign thread_start  = dispatch_fire ? thread_choice : '0;
  assign thread_node   = slot_root[dispatch_slot][dispatch_pos];
  assign thread_mask   = slot_mask[dispatch_slot];
  assign thread_tag    = {dispatch_slot, dispatch_pos};

  always_comb begin
    logic [5:0] cx;
    logic [5:0] cy;

    cx = slot_pixel[dispatch_slot][5:0];
    cy = slot_pixel[dispatch_slot][11:6];
    case (dispatch_pos)
      3'd0, 3'd3, 3'd5: cx = cx - 6'd1;
      3'd2, 3'd4, 3'd7: cx = cx + 6'd1;
      default: cx = cx;
    endcase
    case (dispatch_pos)
      3'd0, 3'd1, 3'd2: cy = cy - 6'd1;
      3'd5, 3'd6, 3'd7: cy = cy + 6'd1;
      default: cy = cy;
    endcase
    thread_child = {cy, cx};
  end

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
    end else if (start) begin
      dispatch_valid <= 1'b0;
    end else if (pick_take) begin
      dispatch_valid <= 1'b1;
    end else if (dispatch_fire) begin
      dispatch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (pick_take) begin
      dispatch_slot <= pick_slot;
      dispatch_pos  <= pick_pos;
    end
  end

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------

  // One find result is taken a cycle, lowest thread first. Results are rare
  // next to the slot writes, and a port per thread would cost a write port on
  // every candidate entry.
  logic                 accept;
  logic [TAG_WIDTH-1:0] accept_tag;
  logic [11:0]          accept_root;
  logic [7:0]           accept_value;
  logic                 accept_below;

  always_comb begin
    logic taken;

    taken        = 1'b0;
    accept       = 1'b0;
    accept_tag   = '0;
    accept_root  = '0;
    accept_value = '0;
    accept_below = 1'b0;
    for (int i = 0; i < NUM_THREADS; i++) begin
      result_ack[i] = result_valid[i] & ~taken;
      if (result_ack[i]) begin
        accept       = 1'b1;
        accept_tag   = result_tag[i];
        accept_root  = result_root[i];
        accept_value = result_value[i];
        accept_below = result_below[i];
      end
      taken = taken | result_valid[i];
    end
  end

  // --------------------------------------------------------------------------
  // Slot storage
  // --------------------------------------------------------------------------

  logic [WINDOW-1:0] slot_busy;
  logic [WINDOW-1:0] slot_evaluated;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy      <= '0;
      slot_evaluated <= '0;
      cand_state     <= '0;
    end else if (start) begin
      slot_busy      <= '0;
      slot_evaluated <= '0;
      cand_state     <= '0;
    end else begin
      for (int s = 0; s < WINDOW; s++) begin
        if (retire && head == SLOT_BITS'(s)) begin
          slot_busy[s] <= 1'b0;
        end
        if (admit && tail == SLOT_BITS'(s)) begin
          slot_busy[s]      <= 1'b1;
          slot_evaluated[s] <= 1'b0;
        end
        if (eval_valid && eval_slot == SLOT_BITS'(s)) begin
          slot_evaluated[s] <= 1'b1;
        end
        for (int pos = 0; pos < 8; pos++) begin
          if (eval_valid && eval_slot == SLOT_BITS'(s)) begin
            cand_state[s][pos] <= eval_state[pos];
          end else if (pick_take && pick_slot == SLOT_BITS'(s) && pick_pos == 3'(pos)) begin
            cand_state[s][pos] <= CAND_FIND;
          end else if (accept && accept_tag == TAG_WIDTH'({SLOT_BITS'(s), 3'(pos)})) begin
            cand_state[s][pos] <= CAND_DONE;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    for (int s = 0; s < WINDOW; s++) begin
      if (admit && tail == SLOT_BITS'(s)) begin
        slot_pixel[s] <= index;
      end
    end
  end

  // A slot's entries load only when the slot is evaluated or one of its
  // finds is accepted, so each slot has its own clock.
  for (genvar s = 0; s < WINDOW; s++) begin : g_slot
    logic slot_eval;
    logic slot_accept;
    logic clk_slot;

    assign slot_eval   = eval_valid & (eval_slot == SLOT_BITS'(s));
    assign slot_accept = accept & (accept_tag[TAG_WIDTH-1:3] == SLOT_BITS'(s));

    mru_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (slot_eval | slot_accept),
      .test_enable (scan_en),
      .clk_out     (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      if (slot_eval) begin
        slot_mask[s]  <= own_mask;
        slot_value[s] <= own_value;
      end
      for (int pos = 0; pos < 8; pos++) begin
        if (slot_eval) begin
          slot_root[s][pos]       <= eval_node[pos];
          slot_root_value[s][pos] <= eval_value[pos];
          cand_below[s][pos]      <= eval_below[pos];
        end else if (accept_tag[2:0] == 3'(pos)) begin
          slot_root[s][pos]       <= accept_root;
          slot_root_value[s][pos] <= accept_value;
          cand_below[s][pos]      <= accept_below;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot view for the union unit
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < WINDOW; s++) begin
      logic waiting;

      waiting           = 1'b0;
      slot_saturated[s] = 1'b0;
      for (int pos = 0; pos < 8; pos++) begin
        waiting             = waiting | (cand_state[s][pos] == CAND_NEED) | (cand_state[s][pos] == CAND_FIND);
        slot_live[s][pos]   = (cand_state[s][pos] == CAND_DONE) & cand_below[s][pos];
        slot_saturated[s]   = slot_saturated[s] | ((cand_state[s][pos] == CAND_DONE) & ~cand_below[s][pos]);
      end
      slot_complete[s] = slot_busy[s] & slot_evaluated[s] & ~waiting;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A neighbour that the order key calls processed but whose flag is still
  // clear must be in flight or among the recent retirements.
  always @(posedge clk) begin
    if (rst_n && eval_valid) begin
      for (int pos = 0; pos < 8; pos++) begin
        logic known;

        known = 1'b0;
        for (int s = 0; s < WINDOW; s++) begin
          known = known | (slot_busy[s] & (slot_pixel[s] == eval_neighbour[pos]));
        end
        for (int e = 0; e < TABLE_SIZE; e++) begin
          known = known | (recent_valid[e] & (recent_pixel[e] == eval_neighbour[pos]));
        end
        assert (!eval_flagged[pos] || eval_processed[pos])
          else $error("flagged neighbour %0d fails the order key", pos);
        assert (!eval_processed[pos] || eval_flagged[pos] || known)
          else $error("unflagged neighbour %0d neither in flight nor recent", pos);
      end
    end
  end

endmodule
