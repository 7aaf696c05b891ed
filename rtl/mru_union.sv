// ============================================================================
// mru_union.sv    In-order retirement, link rule and recent table
// ============================================================================

module mru_union #(
  parameter int WINDOW     = 4,
  parameter int SLOT_BITS  = (WINDOW > 1) ? $clog2(WINDOW) : 1,
  parameter int TABLE_SIZE = WINDOW + 1,
  parameter int LINKS      = 4
) (
  input  logic                           clk,
  input  logic                           clk_engine,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           start,
  input  logic [12:0]                    pixel_total,
  input  logic                           threads_idle,

  input  logic [WINDOW-1:0]              slot_complete,
  input  logic [WINDOW-1:0][11:0]        slot_pixel,
  input  logic [WINDOW-1:0][7:0]         slot_mask,
  input  logic [WINDOW-1:0][7:0]         slot_value,
  input  logic [WINDOW-1:0][7:0]         slot_live,
  input  logic [WINDOW-1:0]              slot_saturated,
  input  logic [WINDOW-1:0][7:0][11:0]   slot_root,
  input  logic [WINDOW-1:0][7:0][7:0]    slot_root_value,
  output logic                           retire,

  output logic [7:0]                     bank_req,
  output logic [7:0][8:0]                bank_addr,
  output logic [7:0]                     bank_own,
  output logic [31:0]                    bank_wdata,
  input  logic [7:0]                     bank_gnt,

  output logic                           done,

  output logic [TABLE_SIZE-1:0]          recent_valid,
  output logic [TABLE_SIZE-1:0][11:0]    recent_pixel
);

  localparam int WRITES     = LINKS + 1;
  localparam int TABLE_BITS = (TABLE_SIZE > 1) ? $clog2(TABLE_SIZE) : 1;
  localparam int LINK_BITS  = $clog2(LINKS + 1);

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(WINDOW - 1)) begin
      next_slot = '0;
    end else begin
      next_slot = slot + 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic                              busy;
  logic [12:0]                       retired;
  logic [SLOT_BITS-1:0]              current;

  logic                              work_valid;
  logic [11:0]                       work_pixel;
  logic [7:0]                        work_mask;
  logic [7:0]                        work_live;
  logic                              work_saturated;
  logic [7:0][11:0]                  work_root;
  logic [7:0][7:0]                   work_value;

  logic                              stage_valid;
  logic [1:0]                        stage_lane;
  logic [1:0][11:0]                  stage_root;
  logic [1:0][7:0]                   stage_value;
  logic [1:0][TABLE_SIZE-1:0]        stage_group;

  logic [7:0]                        total_value;
  logic [LINK_BITS-1:0]              link_count;
  logic [LINKS-1:0][11:0]            link_node;
  logic [TABLE_SIZE-1:0]             link_group;

  logic [TABLE_SIZE-1:0]             table_valid;
  logic [TABLE_SIZE-1:0][11:0]       table_pixel;
  logic [TABLE_SIZE-1:0][11:0]       table_root;
  logic [TABLE_SIZE-1:0][7:0]        table_root_value;
  logic [TABLE_SIZE-1:0][TABLE_SIZE-1:0] table_group;
  logic [TABLE_SIZE-1:0][LINKS-1:0]  table_link_valid;
  logic [TABLE_SIZE-1:0][LINKS-1:0][11:0] table_link;
  logic [TABLE_BITS-1:0]             table_next;

  logic [WRITES-1:0]                 write_pending;
  logic [WRITES-1:0][2:0]            write_bank;
  logic [WRITES-1:0][8:0]            write_addr;
  logic [7:0][2:0]                   write_chosen;

  assign recent_valid = table_valid;
  assign recent_pixel = table_pixel;

  // --------------------------------------------------------------------------
  // Pair selection and table correction
  // --------------------------------------------------------------------------

  // A root read before a recent retirement is corrected here: a match on an
  // entry's pixel or on one of its linked roots gives that entry's present
  // root and value. Entries keep their root current at every commit, so one
  // level of match suffices.
  logic [1:0]                  pair;
  logic                        pair_found;
  logic [1:0]                  select_lane;
  logic [1:0][11:0]            select_root;
  logic [1:0][7:0]             select_value;
  logic [1:0][11:0]            correct_root;
  logic [1:0][7:0]             correct_value;
  logic [1:0][TABLE_SIZE-1:0]  correct_group;
  logic                        select_fire;

  always_comb begin
    pair_found = 1'b0;
    pair       = '0;
    for (int j = 0; j < 4; j++) begin
      if (!pair_found && (work_live[2*j] || work_live[2*j+1])) begin
        pair_found = 1'b1;
        pair       = 2'(j);
      end
    end
    select_lane  = '0;
    select_root  = '0;
    select_value = '0;
    for (int j = 0; j < 4; j++) begin
      if (pair == 2'(j)) begin
        select_lane     = {work_live[2*j+1], work_live[2*j]};
        select_root[0]  = work_root[2*j];
        select_root[1]  = work_root[2*j+1];
        select_value[0] = work_value[2*j];
        select_value[1] = work_value[2*j+1];
      end
    end
  end

  assign select_fire = work_valid & pair_found;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [TABLE_SIZE-1:0] match;

      correct_root[lane]  = '0;
      correct_value[lane] = '0;
      correct_group[lane] = '0;
      for (int e = 0; e < TABLE_SIZE; e++) begin
        logic hit;

        hit = (table_pixel[e] == select_root[lane]);
        for (int l = 0; l < LINKS; l++) begin
          hit = hit | (table_link_valid[e][l] & (table_link[e][l] == select_root[lane]));
        end
        match[e] = table_valid[e] & hit;
        correct_root[lane]  = correct_root[lane] | ({12{match[e]}} & table_root[e]);
        correct_value[lane] = correct_value[lane] | ({8{match[e]}} & table_root_value[e]);
        correct_group[lane] = correct_group[lane] | ({TABLE_SIZE{match[e]}} & table_group[e]);
      end
      if (match == '0) begin
        correct_root[lane]  = select_root[lane];
        correct_value[lane] = select_value[lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulation and link list
  // --------------------------------------------------------------------------

  logic [1:0]             lane_used;
  logic [1:0]             lane_link;
  logic [1:0]             lane_add;
  logic [7:0]             value_next;
  logic [LINK_BITS-1:0]   count_next;
  logic [LINKS-1:0][11:0] link_next;
  logic [TABLE_SIZE-1:0]  group_next;
  logic [7:0]             final_value;
  logic [TABLE_SIZE-1:0]  new_group;
  logic                   commit;
  logic                   writes_idle;

  always_comb begin
    logic [1:0] duplicate;

    lane_used  = stage_valid ? stage_lane : 2'b00;
    value_next = total_value;
    group_next = link_group;
    for (int lane = 0; lane < 2; lane++) begin
      lane_link[lane] = lane_used[lane] & (stage_value[lane] < work_mask);
      if (lane_used[lane] && stage_value[lane] > value_next) begin
        value_next = stage_value[lane];
      end
      if (lane_link[lane]) begin
        group_next = group_next | stage_group[lane];
      end
    end

    duplicate = 2'b00;
    for (int l = 0; l < LINKS; l++) begin
      if (LINK_BITS'(l) < link_count) begin
        duplicate[0] = duplicate[0] | (link_node[l] == stage_root[0]);
        duplicate[1] = duplicate[1] | (link_node[l] == stage_root[1]);
      end
    end
    duplicate[1] = duplicate[1] | (lane_link[0] & (stage_root[0] == stage_root[1]));
    lane_add     = lane_link & ~duplicate;

    link_next  = link_node;
    count_next = link_count;
    for (int lane = 0; lane < 2; lane++) begin
      for (int l = 0; l < LINKS; l++) begin
        if (lane_add[lane] && count_next == LINK_BITS'(l)) begin
          link_next[l] = stage_root[lane];
        end
      end
      count_next = count_next + LINK_BITS'(lane_add[lane]);
    end

    if (work_saturated || value_next >= work_mask) begin
      final_value = work_mask;
    end else begin
      final_value = value_next;
    end
  end

  always_comb begin
    for (int e = 0; e < TABLE_SIZE; e++) begin
      new_group[e] = (table_next == TABLE_BITS'(e));
    end
  end

  assign writes_idle = (write_pending == '0);
  assign commit      = work_valid & (work_live == '0) & writes_idle;
  assign retire      = commit;

  // --------------------------------------------------------------------------
  // Work loading
  // --------------------------------------------------------------------------

  // The next slot is loaded in the commit cycle, so that its first pair sees
  // the table entry written by this commit.
  logic [SLOT_BITS-1:0] load_slot;
  logic                 load;

  always_comb begin
    if (commit) begin
      load_slot = next_slot(current);
      load      = busy & (WINDOW > 1) & slot_complete[load_slot] & (retired + 1'b1 != pixel_total);
    end else begin
      load_slot = current;
      load      = busy & ~work_valid & slot_complete[load_slot] & (retired != pixel_total);
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic finish;

  assign finish = busy & (retired == pixel_total) & ~work_valid & writes_idle & threads_idle;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      retired     <= '0;
      current     <= '0;
      work_valid  <= 1'b0;
      work_live   <= '0;
      stage_valid <= 1'b0;
      table_valid <= '0;
      table_next  <= '0;
      link_count  <= '0;
      write_pending <= '0;
    end else if (start) begin
      busy        <= 1'b1;
      done        <= 1'b0;
      retired     <= '0;
      current     <= '0;
      work_valid  <= 1'b0;
      work_live   <= '0;
      stage_valid <= 1'b0;
      table_valid <= '0;
      table_next  <= '0;
      link_count  <= '0;
      write_pending <= '0;
    end else begin
      done <= finish;
      if (finish) begin
        busy <= 1'b0;
      end

      stage_valid <= select_fire;
      if (select_fire) begin
        for (int j = 0; j < 4; j++) begin
          if (pair == 2'(j)) begin
            work_live[2*j]   <= 1'b0;
            work_live[2*j+1] <= 1'b0;
          end
        end
      end

      link_count <= count_next;

      if (commit) begin
        retired     <= retired + 1'b1;
        current     <= next_slot(current);
        work_valid  <= 1'b0;
        table_valid <= table_valid | new_group;
        if (table_next == TABLE_BITS'(TABLE_SIZE - 1)) begin
          table_next <= '0;
        end else begin
          table_next <= table_next + 1'b1;
        end
      end

      if (load) begin
        work_valid <= 1'b1;
        work_live  <= slot_live[load_slot];
        link_count <= '0;
      end

      for (int w = 0; w < WRITES; w++) begin
        for (int k = 0; k < 8; k++) begin
          if (bank_gnt[k] && write_bank[w] == 3'(k) && write_chosen[k] == 3'(w)) begin
            write_pending[w] <= 1'b0;
          end
        end
      end
      if (commit) begin
        write_pending[0] <= 1'b1;
        for (int l = 0; l < LINKS; l++) begin
          write_pending[1+l] <= (LINK_BITS'(l) < count_next);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_engine) begin
    if (select_fire) begin
      stage_lane    <= select_lane;
      stage_root    <= correct_root;
      stage_value   <= correct_value;
      stage_group   <= correct_group;
    end
    total_value <= value_next;
    link_node   <= link_next;
    link_group  <= group_next;
    if (load) begin
      total_value <= slot_value[load_slot];
      link_group  <= '0;
    end
  end

  // An entry loads only in a commit that writes it or that relinks its
  // group, so each entry has its own clock.
  for (genvar e = 0; e < TABLE_SIZE; e++) begin : g_entry
    logic entry_new;
    logic entry_relink;
    logic clk_entry;

    assign entry_new    = commit & (table_next == TABLE_BITS'(e));
    assign entry_relink = commit & table_valid[e] & ((table_group[e] & group_next) != '0);

    mru_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (entry_new | entry_relink),
      .test_enable (scan_en),
      .clk_out     (clk_entry)
    );

    // Entries whose root was linked now take this pixel as their root
    always_ff @(posedge clk_entry) begin
      table_root[e]       <= work_pixel;
      table_root_value[e] <= final_value;
      table_group[e]      <= new_group;
      if (entry_new) begin
        table_pixel[e] <= work_pixel;
        table_link[e]  <= link_next;
        for (int l = 0; l < LINKS; l++) begin
          table_link_valid[e][l] <= (LINK_BITS'(l) < count_next);
        end
      end
    end
  end

  // Write list
  logic clk_write;

  mru_clock_gate u_gate_write (
    .clk_in      (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .clk_out     (clk_write)
  );

  always_ff @(posedge clk_write) begin
    bank_wdata    <= {3'b000, 1'b1, final_value, 8'h00, work_pixel};
    write_bank[0] <= {work_pixel[6], work_pixel[1:0]};
    write_addr[0] <= {work_pixel[11:7], work_pixel[5:2]};
    for (int l = 0; l < LINKS; l++) begin
      write_bank[1+l] <= {link_next[l][6], link_next[l][1:0]};
      write_addr[1+l] <= {link_next[l][11:7], link_next[l][5:2]};
    end
  end

  // Work registers
  logic clk_work;

  mru_clock_gate u_gate_work (
    .clk_in      (clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_out     (clk_work)
  );

  always_ff @(posedge clk_work) begin
    work_pixel     <= slot_pixel[load_slot];
    work_mask      <= slot_mask[load_slot];
    work_saturated <= slot_saturated[load_slot];
    work_root      <= slot_root[load_slot];
    work_value     <= slot_root_value[load_slot];
  end

  // --------------------------------------------------------------------------
  // Write issue
  // --------------------------------------------------------------------------

  // Writes of one retirement to the same bank go out in list order. The own
  // word is entry 0 and carries the value and processed mask.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_req[k]     = 1'b0;
      bank_addr[k]    = '0;
      bank_own[k]     = 1'b0;
      write_chosen[k] = '0;
      for (int w = WRITES - 1; w >= 0; w--) begin
        if (write_pending[w] && write_bank[w] == 3'(k)) begin
          bank_req[k]     = 1'b1;
          bank_addr[k]    = write_addr[w];
          bank_own[k]     = (w == 0);
          write_chosen[k] = 3'(w);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && stage_valid) begin
      assert (count_next <= LINK_BITS'(LINKS))
        else $error("more than %0d distinct roots linked by one pixel", LINKS);
    end
  end

endmodule
