# ============================================================================
# rtl.patch    Revision B guard and revision register, see eco/README.rst
# ============================================================================
--- a/rtl/mru_bank_port.sv
+++ b/rtl/mru_bank_port.sv
@@ -31,6 +31,7 @@
   input  logic [NUM_THREADS-1:0]       thread_we,
   input  logic [NUM_THREADS-1:0][11:0] thread_node,
   input  logic [NUM_THREADS-1:0][11:0] thread_wdata,
+  input  logic [NUM_THREADS-1:0]       thread_starving,
   output logic [NUM_THREADS-1:0]       thread_gnt,
 
   output logic [31:0]                  rdata,
@@ -87,14 +88,38 @@
   end
 
   // --------------------------------------------------------------------------
+  // Starvation guard
+  // --------------------------------------------------------------------------
+
+  // A starving thread masks the sequencer and the threads that are not
+  // starving, so the fixed-priority chain below picks it after ext and union
+  // writes and keeps its own structure.
+  logic [NUM_THREADS-1:0] starving_request;
+  logic                   any_starving;
+  logic [REQUESTERS-1:0]  ranked;
+
+  always_comb begin
+    for (int i = 0; i < NUM_THREADS; i++) begin
+      starving_request[i] = request[FIRST_THREAD+i] & thread_starving[i];
+    end
+    any_starving = |starving_request;
+
+    ranked            = request;
+    ranked[SEQUENCER] = request[SEQUENCER] & ~any_starving;
+    for (int i = 0; i < NUM_THREADS; i++) begin
+      ranked[FIRST_THREAD+i] = request[FIRST_THREAD+i] & (thread_starving[i] | ~any_starving);
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Fixed-priority arbiter
   // --------------------------------------------------------------------------
 
   always_comb begin
     blocked = 1'b0;
     for (int i = 0; i < REQUESTERS; i++) begin
-      grant[i] = request[i] & ~blocked;
-      blocked  = blocked | request[i];
+      grant[i] = ranked[i] & ~blocked;
+      blocked  = blocked | ranked[i];
     end
   end
 
--- a/rtl/mru_find_thread.sv
+++ b/rtl/mru_find_thread.sv
@@ -7,6 +7,7 @@
   parameter int COMPRESS_DEPTH = 3
 ) (
   input  logic                 clk,
+  input  logic                 clk_engine,
   input  logic                 rst_n,
   input  logic                 scan_en,
 
@@ -31,7 +32,8 @@
   input  logic                 bank_gnt,
   input  logic [7:0][31:0]     node_rdata,
 
-  output logic [15:0]          wait_count
+  output logic [15:0]          wait_count,
+  output logic                 starving
 );
 
   typedef enum logic [2:0] {
@@ -221,4 +223,40 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Loss count
+  // --------------------------------------------------------------------------
+
+  // The count holds the lost cycles after the first one and stops at three.
+  // Two bits cannot tell no loss from one, so bit 0 of the wait counter,
+  // which is at most one while the count is zero, marks the first loss.
+  // The count runs on the engine clock, which runs in every cycle that the
+  // thread can lose, since the thread's own clock follows its state.
+  logic [1:0] loss_count;
+  logic       lost;
+
+  assign lost     = bank_req & ~bank_gnt;
+  assign starving = (loss_count == 2'd3);
+
+  always_ff @(posedge clk_engine or negedge rst_n) begin
+    if (!rst_n) begin
+      loss_count <= '0;
+    end else if (!lost) begin
+      loss_count <= '0;
+    end else if (!starving && (loss_count != 2'd0 || wait_count[0])) begin
+      loss_count <= loss_count + 2'd1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Assertions
+  // --------------------------------------------------------------------------
+
+  always @(posedge clk) begin
+    if (rst_n) begin
+      assert (starving == (wait_count >= 16'd4))
+        else $error("loss count %0d after %0d lost cycles", loss_count, wait_count);
+    end
+  end
+
 endmodule
--- a/rtl/mru_regs.sv
+++ b/rtl/mru_regs.sv
@@ -39,8 +39,10 @@
   localparam logic [5:0] WORD_CYCLES     = 6'h05;
   localparam logic [5:0] WORD_MAX_WAIT   = 6'h06;
   localparam logic [5:0] WORD_ID         = 6'h07;
+  localparam logic [5:0] WORD_REVISION   = 6'h08;
 
   localparam logic [15:0] ID_CODE        = 16'h4D52;
+  localparam logic [7:0]  REVISION       = 8'h01;
 
   logic [5:0]  word;
   logic        access;
@@ -174,6 +176,7 @@
       WORD_CYCLES:     read_value = done ? snapshot_cycles : 32'h0;
       WORD_MAX_WAIT:   read_value = done ? {16'h0, snapshot_max_wait} : 32'h0;
       WORD_ID:         read_value = {ID_CODE, 8'(WINDOW), 8'(NUM_THREADS)};
+      WORD_REVISION:   read_value = {24'h0, REVISION};
       default:         read_value = 32'h0;
     endcase
   end
--- a/rtl/mru_union_find.sv
+++ b/rtl/mru_union_find.sv
@@ -112,6 +112,7 @@
   logic [NUM_THREADS-1:0]                thread_gnt;
   logic [7:0][NUM_THREADS-1:0]           bank_thread_gnt;
   logic [NUM_THREADS-1:0][15:0]          thread_wait;
+  logic [NUM_THREADS-1:0]                thread_starving;
 
   logic [WINDOW-1:0]                     slot_complete;
   logic [WINDOW-1:0][11:0]               slot_pixel;
@@ -179,6 +180,7 @@
       .TAG_WIDTH (TAG_WIDTH)
     ) u_thread (
       .clk          (clk),
+      .clk_engine   (clk_engine),
       .rst_n        (rst_n),
       .scan_en      (scan_en),
       .start        (thread_start[i]),
@@ -199,7 +201,8 @@
       .bank_wdata   (thread_wdata[i]),
       .bank_gnt     (thread_gnt[i]),
       .node_rdata   (node_rdata),
-      .wait_count   (thread_wait[i])
+      .wait_count   (thread_wait[i]),
+      .starving     (thread_starving[i])
     );
   end
 
@@ -239,30 +242,31 @@
       .BANK        (k),
       .NUM_THREADS (NUM_THREADS)
     ) u_port (
-      .clk          (clk),
-      .clk_engine   (clk_engine),
-      .rst_n        (rst_n),
-      .clear_wait   (uf_start),
-      .ext_req      (ext_req[k]),
-      .ext_we       (ext_we[k]),
-      .ext_addr     (ext_addr[k]),
-      .ext_wdata    (ext_wdata[k]),
-      .ext_wmask    (ext_wmask[k]),
-      .union_req    (union_req[k]),
-      .union_addr   (union_addr[k]),
-      .union_own    (union_own[k]),
-      .union_wdata  (union_wdata),
-      .union_gnt    (union_gnt[k]),
-      .seq_req      (seq_req[k]),
-      .seq_addr     (seq_addr[k]),
-      .seq_gnt      (seq_gnt[k]),
-      .thread_req   (thread_req),
-      .thread_we    (thread_we),
-      .thread_node  (thread_addr),
-      .thread_wdata (thread_wdata),
-      .thread_gnt   (bank_thread_gnt[k]),
-      .rdata        (node_rdata[k]),
-      .max_wait     (bank_max_wait[k])
+      .clk             (clk),
+      .clk_engine      (clk_engine),
+      .rst_n           (rst_n),
+      .clear_wait      (uf_start),
+      .ext_req         (ext_req[k]),
+      .ext_we          (ext_we[k]),
+      .ext_addr        (ext_addr[k]),
+      .ext_wdata       (ext_wdata[k]),
+      .ext_wmask       (ext_wmask[k]),
+      .union_req       (union_req[k]),
+      .union_addr      (union_addr[k]),
+      .union_own       (union_own[k]),
+      .union_wdata     (union_wdata),
+      .union_gnt       (union_gnt[k]),
+      .seq_req         (seq_req[k]),
+      .seq_addr        (seq_addr[k]),
+      .seq_gnt         (seq_gnt[k]),
+      .thread_req      (thread_req),
+      .thread_we       (thread_we),
+      .thread_node     (thread_addr),
+      .thread_wdata    (thread_wdata),
+      .thread_starving (thread_starving),
+      .thread_gnt      (bank_thread_gnt[k]),
+      .rdata           (node_rdata[k]),
+      .max_wait        (bank_max_wait[k])
     );
   end
 
