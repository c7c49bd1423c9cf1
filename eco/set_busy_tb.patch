--- a/model/cadc_model.sv
+++ b/model/cadc_model.sv
@@ -14,6 +14,8 @@
   localparam int SET_TAKE_IDLE_REF = 2;     // holding register loaded after a write, transfer idle
   localparam int SET_TAKE_QUEUED_REF = 11;  // the same behind a transfer already on its way
   localparam int SET_BUSY_FALL_REF = 3;     // SET_BUSY low after the holding register is loaded
+  localparam int SET_BUSY_RELEASE_REF = 5;  // SET_BUSY low in a read this many edges after a core release
+  localparam int SET_BUSY_RELEASE_SIM_REF = 4;  // the first such read with no metastable synchronizer stage
   localparam int RESEND_START_REF = 4;      // resend after a core reset starts within this
   localparam int LOCK_SYNC_MIN_REF = 2;     // a read returns the lock of this many edges before
   localparam int LOCK_SYNC_MAX_REF = 3;
--- a/tb/cadc_tb.sv
+++ b/tb/cadc_tb.sv
@@ -38,10 +38,26 @@
 //            the resend, settings written in reset
 // testmode   test_mode = 1 and scan_en = 0. Registers on scan_clk,   Test mode, Resets
 //            block resets without synchronizer with the scan clock
-//            stopped around each rst_n change, no settings transfer
+//            stopped around each rst_n change, SET_BUSY = 1 from
+//            each block reset on, no settings transfer
 //            and no row after ENABLE = 1, line starts counted as
 //            waiting for the settings, st_clk from scan_clk and the
 //            PLL held off, then the return to functional mode.
+// setbusy    Release 1.9's SET_BUSY: block reset, lock loss,         Register map, Resets
+//            PLL_EN = 0 and SOFT_RST, each with STATUS read on
+//            every clk_ref edge from its release to the 11th, so
+//            that one fall and no second transfer show; prints
+//            setbusy_fall_ref. Settings written in each kind of
+//            reset and in the resend's cycles, each followed by a
+//            row that must start at once with the last M written,
+//            and a whole row with a black level written in a block
+//            reset. It runs after registers, in the run
+//            test=registers,setbusy, since a bench has 12 runs.
+//
+// Every run checks the SET_BUSY rule of release 1.9 in each STATUS read:
+// 1 after a write of SOFT_RST = 1, in every read that shows PLL_LOCK = 0
+// (so from a block reset until the PLL locks, and in test mode always), and
+// 0 once the core runs and holds the last settings written.
 
 module cadc_tb;
   import cadc_model_pkg::*;
@@ -64,6 +80,7 @@
 
   // Run settings
   string   test_name;
+  string   tests_left;
   int      seed;
   real     ref_period;
   int      ref_period_ps;
@@ -721,19 +738,28 @@
         if (early >= unlock_sure_from && ack_time <= unlock_sure_until && value[0] !== 1'b0)
           fail("STATUS shows lock while the PLL is unlocked");
         if (early >= core_running_since + settle_time && early >= last_set_write + settle_time
-            && value[1] !== 1'b0)
+            && !held_sure(ack_time) && !shadow_reset[0] && value[1] !== 1'b0)
           fail("SET_BUSY is still 1 long after the last settings write");
-        if (held_sure(ack_time) && last_set_write > held_since && value[1] !== 1'b1)
-          fail("SET_BUSY is 0 while a settings write waits for the core to leave reset");
+        // Release 1.9: the port sees the core held from the write of
+        // SOFT_RST = 1 and from the read that shows PLL_LOCK = 0 on, and the
+        // reset empties the holding register, so SET_BUSY is 1 in every such
+        // read, whether or not a settings write came before.
+        if (held_sure(ack_time) && value[1] !== 1'b1)
+          fail("SET_BUSY is 0 while the core is held in reset");
+        if (!test_mode && shadow_reset[0] && value[1] !== 1'b1)
+          fail("SET_BUSY is 0 in a read after the write of SOFT_RST = 1");
+        if (!test_mode && value[0] === 1'b0 && value[1] !== 1'b1)
+          fail("SET_BUSY is 0 in a read that shows PLL_LOCK = 0");
+        if (!test_mode && !shadow_pll[0] && request_time > block_reset_time && value[1] !== 1'b1)
+          fail("SET_BUSY is 0 after a block reset, before the PLL was enabled");
         if (value[1] === 1'b1 && set_due.size() > 0 && set_epoch[$] == epoch && set_due[$] < FOREVER
             && ack_time > set_due[$] + SET_BUSY_FALL_REF * ref_period + 0.01
             && ack_time >= port_running_since + 12 * ref_period)
           fail($sformatf("SET_BUSY is 1 %0.2f clk_ref cycles after the settings write",
                          (ack_time - set_time[$]) / ref_period));
-        if (test_mode && last_set_write > block_reset_time && value[1] !== 1'b1)
-          fail("SET_BUSY is 0 in test mode after a settings write");
-        if (test_mode && last_set_write <= block_reset_time && value[1] !== 1'b0)
-          fail("SET_BUSY is 1 in test mode with no settings write since the block reset");
+        // Release 1.8 read 0 in test mode until the first settings write.
+        if (test_mode && value[1] !== 1'b1)
+          fail("SET_BUSY is 0 in test mode, where the port sees the core held from the block reset on");
         if (value[1] === 1'b0) begin
           busy_clear_time = ack_time;
           busy_clear_set = last_set_before(ack_time - 0.01);
@@ -1529,8 +1555,10 @@
   always @(st_clk) begin
     ticks++;
     tick_time = $realtime;
+    // A block reset clears the divider, so st_clk stopped high with the PLL
+    // falls with rst_n.
     if (checking && !test_mode && $realtime != test_mode_changed
-        && ((!rst_n && st_clk !== 1'b0) || $realtime > clock_stop_time))
+        && ((!rst_n && st_clk !== 1'b0) || ($realtime > clock_stop_time && (rst_n || st_clk !== 1'b0))))
       fail($sformatf("st_clk toggled with %s", rst_n ? "the PLL disabled" : "rst_n low"));
     if (checking && core_checking) begin
       sequencer_sample(ramp_code, cmp_az, cmp_en);
@@ -1689,8 +1717,8 @@
 
   // Soft reset with a line start at offset plus part of a cycle after the
   // clearing write is performed, and with second another edge six cycles
-  // after that one
-  task automatic soft_reset_line(realtime offset, request_t kind, bit second);
+  // after that one, of the kind second_kind
+  task automatic soft_reset_line(realtime offset, request_t kind, bit second, request_t second_kind = REQ_DROP);
     reg_write(ADDR_RESET, 16'h0001);
     fork
       begin
@@ -1698,7 +1726,7 @@
         #(offset + random_real(0.1, cycle - 0.1));
         line_request(kind, 3 * cycle, 3 * cycle);
         if (second)
-          line_request(REQ_DROP, 3 * cycle, 3 * cycle);
+          line_request(second_kind, 3 * cycle, 3 * cycle);
       end
     join_none
     reg_write(ADDR_RESET, 16'h0000);
@@ -2256,7 +2284,10 @@
     // Soft reset right behind the write. The first discards a waiting
     // request and ignores a line start in the cycle after the second ph0
     // edge of the release. In the second, a line start after the fourth edge
-    // waits for the settings and one more edge is counted.
+    // starts its row with the resend, which leaves on the first clk_ref edge
+    // after the release, and one more edge six cycles later waits behind
+    // that row. (Release 1.8 sent the settings only when the core asked for
+    // them, so that edge came while the first still waited and was dropped.)
     for (int k = 0; k < 3; k++) begin
       if (k == 0)
         line_request(REQ_WAIT);
@@ -2269,7 +2300,7 @@
           check_next_row();
         end
         1: begin
-          soft_reset_line((RELEASE_MAX_EDGES + 1) * cycle, REQ_START_LATE, 1'b1);
+          soft_reset_line((RELEASE_MAX_EDGES + 1) * cycle, REQ_START_LATE, 1'b1, REQ_WAIT);
           wait_ramp_count();
           reg_check(ADDR_LINE_DROPS);
         end
@@ -2384,6 +2415,197 @@
     check_counters(0, 0, 0);
   endtask
 
+  // Release 1.9: SET_BUSY through each kind of core reset. The port sees the
+  // core free again from a release edge: the edge on which the write of
+  // SOFT_RST = 0 is performed, or the one on which its synchronized lock
+  // rises, one edge before the first read that shows PLL_LOCK = 1. Reads at
+  // the fastest pace are performed on chosen edges after it, and the reads
+  // of all releases of a kind together show SET_BUSY on each edge from 0 to
+  // BUSY_EDGES: 1 until the resend has been taken, then 0 for good, since a
+  // second transfer would raise it again for three or more edges.
+  localparam int BUSY_EDGES = 11;
+  localparam int BUSY_BLOCK = 0;
+  localparam int BUSY_LOCK = 1;
+  localparam int BUSY_PLL_OFF = 2;
+  localparam int BUSY_SOFT = 3;
+
+  int busy_seen [4][BUSY_EDGES + 1];
+  int busy_fall_worst;
+  int busy_step;
+
+  function automatic string busy_kind_name(int kind);
+    case (kind)
+      BUSY_BLOCK: return "a block reset and PLL_EN = 1";
+      BUSY_LOCK: return "a lock loss";
+      BUSY_PLL_OFF: return "PLL_EN = 0 and PLL_EN = 1";
+      default: return "SOFT_RST";
+    endcase
+  endfunction
+
+  task automatic release_read(int kind, realtime release_edge, int edges);
+    logic [15:0] value;
+    realtime     performed;
+    performed = release_edge + edges * ref_period;
+    port_call(1'b0, ADDR_STATUS, 16'd0, value, performed - 3 * ref_period + 1.0);
+    if (port_ack_time - performed > 0.01 || performed - port_ack_time > 0.01) begin
+      fail($sformatf("STATUS read after %s performed at %0.3f ns, not %0d edges after the release at %0.3f ns",
+                     busy_kind_name(kind), port_ack_time, edges, release_edge));
+      return;
+    end
+    if (kind != BUSY_SOFT && value[0] !== (edges >= 1))
+      fail($sformatf("PLL_LOCK read %b %0d edges after the release of %s", value[0], edges, busy_kind_name(kind)));
+    if (busy_seen[kind][edges] >= 0 && busy_seen[kind][edges] != int'(value[1]))
+      fail($sformatf("SET_BUSY read %b %0d edges after the release of %s, and %0d after an earlier one", value[1],
+                     edges, busy_kind_name(kind), busy_seen[kind][edges]));
+    busy_seen[kind][edges] = int'(value[1]);
+  endtask
+
+  // The reads of all releases of a kind, judged together
+  function automatic void judge_releases(int kind);
+    int fall;
+    fall = -1;
+    for (int k = 0; k <= BUSY_EDGES; k++) begin
+      if (busy_seen[kind][k] < 0)
+        continue;
+      if (busy_seen[kind][k] == 0 && k <= 1)
+        fail($sformatf("SET_BUSY is 0 %0d edges after the release of %s, before the resend can have been taken",
+                       k, busy_kind_name(kind)));
+      if (busy_seen[kind][k] == 1 && k >= SET_BUSY_RELEASE_REF)
+        fail($sformatf("SET_BUSY is 1 %0d clk_ref edges after the release of %s, expected 0 from %0d on", k,
+                       busy_kind_name(kind), SET_BUSY_RELEASE_REF));
+      if (busy_seen[kind][k] == 1 && fall >= 0)
+        fail($sformatf("SET_BUSY is 1 again %0d edges after the release of %s, after it read 0 at %0d: a second transfer",
+                       k, busy_kind_name(kind), fall));
+      if (busy_seen[kind][k] == 0 && fall < 0)
+        fall = k;
+    end
+    if (fall < 0) begin
+      fail($sformatf("SET_BUSY never read 0 after the release of %s", busy_kind_name(kind)));
+      return;
+    end
+    // After SOFT_RST = 0 the write's own handshake leaves the port free only
+    // from the sixth edge on, so the fall itself is seen after lock releases.
+    if (kind == BUSY_SOFT)
+      $display("SET_BUSY after the release of %s: first read of 0 on edge %0d, the first a read can reach",
+               busy_kind_name(kind), fall);
+    else
+      $display("SET_BUSY after the release of %s: first read of 0 on edge %0d", busy_kind_name(kind), fall);
+    // The simulation resolves every synchronizer stage at once, so SET_BUSY
+    // falls on the earliest edge that the rule allows: the resend leaves on
+    // edge 1, the core takes it before edge 2, and its acknowledge passes two
+    // clk_ref registers. The bound of 5 leaves an edge for a metastable stage.
+    if (kind != BUSY_SOFT && fall != SET_BUSY_RELEASE_SIM_REF)
+      fail($sformatf("SET_BUSY first read 0 on edge %0d after the release of %s, expected %0d with no metastable stage",
+                     fall, busy_kind_name(kind), SET_BUSY_RELEASE_SIM_REF));
+    if (kind != BUSY_SOFT && fall > busy_fall_worst)
+      busy_fall_worst = fall;
+  endfunction
+
+  // A settings write that gives the next row the other M of 1 and 2
+  task automatic busy_write_ctrl(realtime request_time = -1.0);
+    reg_write(ADDR_CTRL, 16'(1 | ((++busy_step % 2) << 1)), request_time);
+  endtask
+
+  // One release of a kind with STATUS read offset and offset + 6 edges after
+  // it. With in_reset, settings are written while the core is
+  // held, and with after > 0, CTRL is written in the resend's cycles,
+  // performed that many edges after the release, each instead of the reads. Either way, the
+  // row that a line start asks for once SET_BUSY reads 0 must start at once
+  // and show the last M written.
+  task automatic busy_release(int kind, int offset, bit in_reset, int after);
+    realtime release_edge;
+    case (kind)
+      BUSY_BLOCK: begin
+        // off the clock edges, where st_clk may toggle in the same step
+        @(posedge ref_clk);
+        #(random_real(1.0, 10.0));
+        block_reset(2 * ref_period);
+        reg_check(ADDR_STATUS, $realtime);
+        if (in_reset) begin
+          reg_write(ADDR_BLACK, 16'(random_range(-200, 200)), $realtime);
+          busy_write_ctrl($realtime);
+        end
+        reg_write(ADDR_PLL, 16'h0009, $realtime);
+        release_edge = lock_rise_due + 0.001 + ref_period;
+      end
+      BUSY_LOCK: begin
+        lose_lock_read(1 + offset % 2);
+        if (in_reset)
+          busy_write_ctrl(lock_loss_time + 1.0);
+        release_edge = lock_loss_time + (RELOCK_REF + 1) * ref_period;
+      end
+      BUSY_PLL_OFF: begin
+        reg_write(ADDR_PLL, 16'h0008, $realtime);
+        reg_check(ADDR_STATUS, $realtime);
+        if (in_reset)
+          busy_write_ctrl($realtime);
+        reg_write(ADDR_PLL, 16'h0009, $realtime);
+        release_edge = lock_rise_due + 0.001 + ref_period;
+      end
+      default: begin
+        reg_write(ADDR_RESET, 16'h0001, $realtime);
+        reg_check(ADDR_STATUS, $realtime);
+        if (in_reset) begin
+          reg_write(ADDR_BLACK, 16'(random_range(-200, 200)), $realtime);
+          busy_write_ctrl($realtime);
+        end
+        reg_write(ADDR_RESET, 16'h0000, $realtime);
+        release_edge = port_ack_time;
+      end
+    endcase
+    if (after > 0)
+      busy_write_ctrl(release_edge + (after - 3) * ref_period + 1.0);
+    else if (!in_reset)
+      for (int k = offset + (kind == BUSY_SOFT ? 6 : 0); k <= BUSY_EDGES; k += 6)
+        release_read(kind, release_edge, k);
+    if (kind == BUSY_LOCK)
+      wait_relock();
+    else if (kind != BUSY_SOFT)
+      wait_lock();
+    if (in_reset || after > 0) begin
+      wait_settings();
+      line_request(REQ_START);
+      wait_ramp_count();
+    end
+  endtask
+
+  task automatic test_setbusy();
+    int first;
+    plan_edges = 20;
+    plan_uniform = 40;
+    busy_fall_worst = -1;
+    busy_step = 0;
+    foreach (busy_seen[i, k])
+      busy_seen[i][k] = -1;
+
+    // each kind of release with reads on every edge up to BUSY_EDGES
+    for (int kind = 0; kind < 4; kind++) begin
+      for (int offset = 0; offset < 6; offset++)
+        busy_release(kind, offset, 1'b0, 0);
+      judge_releases(kind);
+    end
+
+    // settings written in each kind of reset and in the resend's cycles
+    for (int kind = 0; kind < 4; kind++) begin
+      busy_release(kind, 0, 1'b1, 0);
+      busy_release(kind, 0, 1'b0, kind == BUSY_SOFT ? 6 : kind + 1);
+    end
+    busy_release(BUSY_LOCK, 0, 1'b0, 4);
+    busy_release(BUSY_LOCK, 0, 1'b1, 0);
+
+    // settings written in a block reset reach a whole row at M = 1: its
+    // stream shows the black level
+    busy_step = 1;
+    busy_release(BUSY_BLOCK, 0, 1'b1, 0);
+    first = row_total - 1;
+    finish_traffic();
+    check_row_set(first, set_ctrl.size() - 1, "the settings written in the block reset");
+
+    if (busy_fall_worst > SET_BUSY_RELEASE_REF)
+      fail($sformatf("SET_BUSY fell %0d clk_ref cycles after a release", busy_fall_worst));
+    $display("FIGURE setbusy_fall_ref %0d", busy_fall_worst);
+  endtask
+
   // Test mode with scan_en = 0. The scan clock drives every domain, rst_n
   // resets them without a synchronizer and the PLL stays off, so the register
   // port works on scan_clk and the core stays idle. The reference clock is
@@ -2441,6 +2663,7 @@
     reg_check(ADDR_RESET);
     for (int k = 0; k < 4; k++) begin
       write_across_block_reset(ADDR_BLACK, 16'(random32() | 1), k * SCAN_PERIOD + random_real(0.0, 2.0), k % 2 == 0);
+      reg_check(ADDR_STATUS);
       reg_check(ADDR_BLACK);
       reg_check(ADDR_RESET);
     end
@@ -2611,7 +2834,7 @@
     seq_grace = 0;
 
     idle_inputs(1'b0);
-    test_mode = test_name == "testmode";
+    test_mode = test_name.substr(0, 7) == "testmode";
     scan_en = 1'b0;
     scan_in = '0;
     rst_n = 1'b1;
@@ -2627,7 +2850,26 @@
     core_reset_sure = 1'b1;
     checking = 1'b1;
 
-    case (test_name)
+    // A run may name several tests, separated by commas, which run in turn.
+    tests_left = test_name;
+    while (tests_left.len() > 0) begin
+      int cut;
+      cut = 0;
+      while (cut < tests_left.len() && tests_left.getc(cut) != ",")
+        cut++;
+      run_test(tests_left.substr(0, cut - 1));
+      tests_left = cut < tests_left.len() ? tests_left.substr(cut + 1, tests_left.len() - 1) : "";
+    end
+    if (pending_low > 0)
+      fail($sformatf("%0d requested rows never started", pending_low));
+    $display("%s: %0d rows started, %0d rows sent, %0d core resets", test_name, rows_started, rows_received, epoch);
+    if (errors == 0)
+      $display("BENCH PASS");
+    $finish;
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "ramps": test_ramps();
       "stream": test_stream();
@@ -2639,14 +2881,9 @@
       "chatter": test_chatter();
       "handover": test_handover();
       "testmode": test_testmode();
-      default: fail($sformatf("unknown test %s", test_name));
+      "setbusy": test_setbusy();
+      default: fail($sformatf("unknown test %s", name));
     endcase
-    if (pending_low > 0)
-      fail($sformatf("%0d requested rows never started", pending_low));
-    $display("%s: %0d rows started, %0d rows sent, %0d core resets", test_name, rows_started, rows_received, epoch);
-    if (errors == 0)
-      $display("BENCH PASS");
-    $finish;
-  end
+  endtask
 
 endmodule
