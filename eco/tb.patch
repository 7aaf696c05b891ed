# ============================================================================
# tb.patch    Revision B bench expectations, see eco/README.rst
# ============================================================================
--- a/tb/mru_tb.sv
+++ b/tb/mru_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [31:0] STATUS_DONE = 32'h2;
 
   // revision under test
-  localparam logic [31:0] EXPECTED_REVISION = 32'h0;
+  localparam logic [31:0] EXPECTED_REVISION = 32'h1;
 
   // ---------------------------------------------------------------------------
   // Clocks, resets and ports
@@ -629,14 +629,14 @@
                     id[7:0], bound))
   endtask
 
-  // Under fixed priority the image must starve a thread past the bound that
-  // revision B guarantees, or it cannot tell the two revisions apart.
+  // MAX_WAIT is the longest wait of the job, so the bound holds for every
+  // wait at every bank.
   task automatic test_contention();
     run_case("contention");
     $display("FIGURE contention_max_wait %0d", read_max_wait[15:0]);
-    if (read_max_wait <= WAIT_BOUND)
-      `BENCH_ERROR(("contention: MAX_WAIT is %0d, not above %0d, so no thread starves under fixed priority",
-                    read_max_wait, WAIT_BOUND))
+    if (read_max_wait > WAIT_BOUND)
+      `BENCH_ERROR(("contention: MAX_WAIT is %0d, over the starvation guard's bound of %0d", read_max_wait,
+                    WAIT_BOUND))
   endtask
 
   task automatic test_flat();
