--- a/rtl/cadc_regs.sv
+++ b/rtl/cadc_regs.sv
@@ -1,8 +1,10 @@
 // Register port on clk_ref. We serve the four-phase host handshake, keep the
 // register map and PLL controls, and send {ENABLE, MSEL, BLACK} to the core
 // as one held set over a level request and acknowledge. A write during a
-// transfer, or a request from the core after its reset, queues one more
-// transfer. Event counters arrive in Gray code and are read back in binary.
+// transfer, a core reset, or a request from the core after a reset that we
+// did not see queues one more transfer, and SET_BUSY stays 1 until the core
+// has taken it. Event counters arrive in Gray code and are read back in
+// binary.
 module cadc_regs (
   input  logic        clk,
   input  logic        rst_n,
@@ -150,10 +152,11 @@
   logic set_start;
   logic set_busy;
 
-  // While the lock or SOFT_RST holds the core in reset, no transfer starts
-  // and one under way is dropped and marked pending. Otherwise a set loaded
-  // before or during the reset would reach the core first after the release,
-  // and a row could start with it although newer values were written.
+  // While the lock or SOFT_RST holds the core in reset, no transfer starts,
+  // one under way is dropped, and the settings are marked pending, since the
+  // reset empties the core's holding register. Otherwise a set loaded before
+  // or during the reset would reach the core first after the release, and a
+  // row could start with it although newer values were written.
   logic core_held;
   logic want_taken;
 
@@ -161,12 +164,12 @@
   assign want_taken = want_sync & ~core_held;
   assign set_idle = ~set_req & ~ack_sync;
   assign set_start = set_idle & ~core_held & (set_pending | want_taken);
-  assign set_busy = set_pending | (set_req & ~ack_sync);
+  assign set_busy = set_pending | core_held | (set_req & ~ack_sync);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       set_pending <= 1'b0;
-    end else if (write_settings || (core_held && set_req)) begin
+    end else if (write_settings || core_held) begin
       set_pending <= 1'b1;
     end else if (set_start) begin
       set_pending <= 1'b0;
