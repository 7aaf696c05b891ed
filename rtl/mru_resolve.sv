// ============================================================================
// mru_resolve.sv : reverse sorted pass giving each pixel its root value
// ============================================================================

module mru_resolve (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [5:0]       roi_width_m1,
  input  logic [5:0]       roi_height_m1,
  output logic             done,

  // Sorted-index memory
  output logic             sort_req,
  output logic [9:0]       sort_addr,
  input  logic [63:0]      sort_rdata,

  // Node store
  output logic [7:0]       ext_req,
  output logic [7:0]       ext_we,
  output logic [7:0][8:0]  ext_addr,
  output logic [7:0][31:0] ext_wdata,
  output logic [7:0][31:0] ext_wmask,
  input  logic [7:0][31:0] node_rdata
);

  localparam int QUEUE_DEPTH = 8;

  logic        busy;
  logic [6:0]  roi_width;
  logic [6:0]  roi_height;
  logic [13:0] pixel_count;
  logic [11:0] pixel_count_m1;

  logic        fetch_run;
  logic [11:0] slot;
  logic        have_word;
  logic [63:0] word;
  logic        next_valid;
  logic        more_words;
  logic [9:0]  next_word;
  logic        need_word;
  logic        consume;
  logic        read_next;
  logic [11:0] head;

  logic [2:0]  own_bank;
  logic [2:0]  parent_bank;
  logic [2:0]  write_bank;
  logic        own_go;
  logic        parent_go;
  logic        write_go;
  logic [3:0]  credits_used;

  logic [7:0]  own_select;
  logic [8:0]  own_addr;
  logic [7:0]  parent_select;
  logic [8:0]  parent_addr;
  logic [7:0]  write_select;
  logic [8:0]  write_addr;
  logic        write_valid;
  logic [11:0] write_pixel;
  logic [7:0]  write_value;

  logic        own1_valid;
  logic [11:0] own1_pixel;
  logic        own2_valid;
  logic [11:0] own2_pixel;
  logic        own3_valid;
  logic [11:0] own3_pixel;
  logic        link_valid;
  logic [11:0] link_pixel;
  logic [11:0] link_parent;
  logic        link_root;

  logic [11:0] queue_pixel [QUEUE_DEPTH];
  logic [11:0] queue_parent [QUEUE_DEPTH];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic        queue_empty;
  logic [11:0] queue_head_pixel;
  logic [11:0] queue_head_parent;

  logic        parent1_valid;
  logic [11:0] parent1_pixel;
  logic [11:0] parent1_parent;
  logic        parent2_valid;
  logic [11:0] parent2_pixel;
  logic [11:0] parent2_parent;
  logic        parent3_valid;
  logic [11:0] parent3_pixel;
  logic [11:0] parent3_parent;
  logic        value_valid;
  logic [11:0] value_pixel;
  logic [11:0] value_parent;
  logic [7:0]  value_read;
  logic [7:0]  value_now;

  logic        history1_valid;
  logic [11:0] history1_pixel;
  logic [7:0]  history1_value;
  logic        history2_valid;
  logic [11:0] history2_pixel;
  logic [7:0]  history2_value;

  logic        idle;

  // ---- Sorted-index fetch ----------------------------------------------------

  // The next word waits in the macro output until the current one is used up.
  assign roi_width      = {1'b0, roi_width_m1} + 7'd1;
  assign roi_height     = {1'b0, roi_height_m1} + 7'd1;
  assign pixel_count    = {7'd0, roi_width} * {7'd0, roi_height};
  assign pixel_count_m1 = 12'(pixel_count - 14'd1);
  assign head           = word[{slot[1:0], 4'h0} +: 12];
  assign need_word      = ~have_word | (own_go & (slot[1:0] == 2'd0));
  assign consume        = fetch_run & next_valid & need_word & ~(own_go & (slot == 12'd0));
  assign read_next      = fetch_run & more_words & ~sort_req & (~next_valid | consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_run  <= 1'b0;
      slot       <= 12'd0;
      have_word  <= 1'b0;
      next_valid <= 1'b0;
      more_words <= 1'b0;
      next_word  <= 10'd0;
      sort_req   <= 1'b0;
      sort_addr  <= 10'd0;
    end else if (start) begin
      fetch_run  <= 1'b1;
      slot       <= pixel_count_m1;
      have_word  <= 1'b0;
      next_valid <= 1'b0;
      more_words <= 1'b1;
      next_word  <= pixel_count_m1[11:2];
      sort_req   <= 1'b0;
      sort_addr  <= 10'd0;
    end else begin
      sort_req  <= read_next;
      sort_addr <= read_next ? next_word : 10'd0;
      if (read_next) begin
        next_word <= next_word - 10'd1;
        if (next_word == 10'd0) begin
          more_words <= 1'b0;
        end
      end
      if (sort_req) begin
        next_valid <= 1'b1;
      end else if (consume) begin
        next_valid <= 1'b0;
      end
      if (consume) begin
        have_word <= 1'b1;
      end else if (own_go && slot[1:0] == 2'd0) begin
        have_word <= 1'b0;
      end
      if (own_go) begin
        slot <= slot - 12'd1;
        if (slot == 12'd0) begin
          fetch_run <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      word <= sort_rdata;
    end
  end

  // ---- Bank allocation -------------------------------------------------------

  // One access a bank a cycle. The value write goes first, because its pixel
  // cannot wait, then the parent read, then the read of the next pixel.
  assign write_bank  = {value_pixel[6], value_pixel[1:0]};
  assign parent_bank = {queue_head_parent[6], queue_head_parent[1:0]};
  assign own_bank    = {head[6], head[1:0]};

  assign write_go  = value_valid;
  assign parent_go = ~queue_empty & ~(write_go & (write_bank == parent_bank));
  assign own_go    = have_word & (credits_used != 4'(QUEUE_DEPTH))
                   & ~(write_go & (write_bank == own_bank))
                   & ~(parent_go & (parent_bank == own_bank));

  // Each own-word read holds a queue entry from issue until its parent read
  // issues, or until it turns out to be a root.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= 4'd0;
    end else begin
      credits_used <= credits_used + {3'd0, own_go} - {3'd0, parent_go} - {3'd0, link_valid & link_root};
    end
  end

  // ---- Node store requests ---------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_select    <= 8'h00;
      own_addr      <= 9'h000;
      parent_select <= 8'h00;
      parent_addr   <= 9'h000;
      write_select  <= 8'h00;
      write_addr    <= 9'h000;
      write_valid   <= 1'b0;
      write_value   <= 8'h00;
    end else begin
      own_select    <= own_go ? (8'h01 << own_bank) : 8'h00;
      own_addr      <= own_go ? {head[11:7], head[5:2]} : 9'h000;
      parent_select <= parent_go ? (8'h01 << parent_bank) : 8'h00;
      parent_addr   <= parent_go ? {queue_head_parent[11:7], queue_head_parent[5:2]} : 9'h000;
      write_select  <= write_go ? (8'h01 << write_bank) : 8'h00;
      write_addr    <= write_go ? {value_pixel[11:7], value_pixel[5:2]} : 9'h000;
      write_valid   <= write_go;
      write_value   <= write_go ? value_now : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    write_pixel <= value_pixel;
  end

  assign ext_req = own_select | parent_select | write_select;
  assign ext_we  = write_select;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      ext_addr[bank]  = ({9{own_select[bank]}} & own_addr)
                      | ({9{parent_select[bank]}} & parent_addr)
                      | ({9{write_select[bank]}} & write_addr);
      ext_wdata[bank] = {4'h0, write_value, 20'h00000};
      ext_wmask[bank] = {4'h0, {8{write_select[bank]}}, 20'h00000};
    end
  end

  // ---- Own word return -------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own1_valid <= 1'b0;
      own2_valid <= 1'b0;
      own3_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      own1_valid <= own_go;
      own2_valid <= own1_valid;
      own3_valid <= own2_valid;
      link_valid <= own3_valid;
    end
  end

  always_ff @(posedge clk) begin
    own1_pixel  <= head;
    own2_pixel  <= own1_pixel;
    own3_pixel  <= own2_pixel;
    link_pixel  <= own3_pixel;
    link_parent <= node_rdata[{own3_pixel[6], own3_pixel[1:0]}][11:0];
  end

  assign link_root = (link_parent == link_pixel);

  // ---- Parent queue ----------------------------------------------------------

  assign queue_empty       = (queue_write == queue_read);
  assign queue_head_pixel  = queue_pixel[queue_read[2:0]];
  assign queue_head_parent = queue_parent[queue_read[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      queue_read  <= 4'd0;
    end else begin
      if (link_valid && !link_root) begin
        queue_write <= queue_write + 4'd1;
      end
      if (parent_go) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid && !link_root) begin
      queue_pixel[queue_write[2:0]]  <= link_pixel;
      queue_parent[queue_write[2:0]] <= link_parent;
    end
  end

  // ---- Parent value return ---------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parent1_valid <= 1'b0;
      parent2_valid <= 1'b0;
      parent3_valid <= 1'b0;
      value_valid   <= 1'b0;
    end else begin
      parent1_valid <= parent_go;
      parent2_valid <= parent1_valid;
      parent3_valid <= parent2_valid;
      value_valid   <= parent3_valid;
    end
  end

  always_ff @(posedge clk) begin
    parent1_pixel  <= queue_head_pixel;
    parent1_parent <= queue_head_parent;
    parent2_pixel  <= parent1_pixel;
    parent2_parent <= parent1_parent;
    parent3_pixel  <= parent2_pixel;
    parent3_parent <= parent2_parent;
    value_pixel    <= parent3_pixel;
    value_parent   <= parent3_parent;
    value_read     <= node_rdata[{parent3_parent[6], parent3_parent[1:0]}][27:20];
  end

  // ---- Value forwarding ------------------------------------------------------

  // The parent read misses the write now going out and the writes of the two
  // cycles before it. A write in the cycle of the read itself would need the
  // same bank, which allocation never grants. The parent was resolved earlier
  // in this pass, so a match holds its final value.
  always_comb begin
    if (write_valid && write_pixel == value_parent) begin
      value_now = write_value;
    end else if (history1_valid && history1_pixel == value_parent) begin
      value_now = history1_value;
    end else if (history2_valid && history2_pixel == value_parent) begin
      value_now = history2_value;
    end else begin
      value_now = value_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else begin
      history1_valid <= write_valid;
      history2_valid <= history1_valid;
    end
  end

  always_ff @(posedge clk) begin
    history1_pixel <= write_pixel;
    history1_value <= write_value;
    history2_pixel <= history1_pixel;
    history2_value <= history1_value;
  end

  // ---- Completion ------------------------------------------------------------

  assign idle = ~fetch_run & (credits_used == 4'd0) & ~parent1_valid & ~parent2_valid
              & ~parent3_valid & ~value_valid & ~write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else begin
      done <= busy & idle;
      if (idle) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
