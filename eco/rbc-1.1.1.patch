diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -402,8 +402,8 @@
    * - 0x000
      - ID
      - RO
-     - 0x5242_01nn
-     - [31:16] 0x5242, [15:8] 0x01, [7:0] LOG_DEPTH
+     - 0x5242_02nn
+     - [31:16] 0x5242, [15:8] revision 0x02, [7:0] LOG_DEPTH
    * - 0x001
      - TIMEOUT
      - RW
@@ -461,7 +461,7 @@
      - LOG_STATUS
      - RO
      - 0
-     - [3:0] entries held
+     - [3:0] entries held, [4] log full (LOG_DEPTH entries held)
    * - 0x00C
      - LOG_POP
      - WO
@@ -534,8 +534,10 @@
 Every failing verdict from a done event is logged when an entry is free and
 counted in LOG_DROPPED otherwise. The log holds LOG_DEPTH entries, and the
 LOG registers show the oldest. An entry appears in LOG_STATUS and the LOG
-registers only once it is completely written. With the log empty, the LOG
-registers read as zero without error, and a write of LOG_POP has no effect.
+registers only once it is completely written. Bit 4 of LOG_STATUS is set
+while the log holds LOG_DEPTH entries, and both fields of one read are taken
+from the same count. With the log empty, the LOG registers read as zero
+without error, and a write of LOG_POP has no effect.
 
 The byte error mask is zero at and above byte 4 x length. For an entry with
 cause timeout or bad status the data was not compared, so its mask is zero,
diff -ru a/rtl/rbc_fail_log.sv b/rtl/rbc_fail_log.sv
--- a/rtl/rbc_fail_log.sv
+++ b/rtl/rbc_fail_log.sv
@@ -201,7 +201,7 @@
     if (entry_read & !empty_read) begin
       reg_rdata <= entry_word[pointer_read];
     end else if (status_read) begin
-      reg_rdata <= 32'(count_read);
+      reg_rdata <= {27'b0, count_read == COUNT_WIDTH'(LOG_DEPTH), 4'(count_read)};
     end else begin
       reg_rdata <= '0;
     end
diff -ru a/rtl/rbc_ring.sv b/rtl/rbc_ring.sv
--- a/rtl/rbc_ring.sv
+++ b/rtl/rbc_ring.sv
@@ -27,7 +27,7 @@
   output logic [19:0] timeout_epoch
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5242, 8'h01, 8'(LOG_DEPTH)};
+  localparam logic [31:0] ID_VALUE = {16'h5242, 8'h02, 8'(LOG_DEPTH)};
   localparam logic        TIMEOUT_ENABLE_RESET = 1'b1;
   localparam logic [19:0] TIMEOUT_EPOCH_RESET = 20'h00400;
   localparam logic [63:0] KEY_RESET = 64'h9e37_79b9_7f4a_7c15;
diff -ru a/tb/rbc_ref.sv b/tb/rbc_ref.sv
--- a/tb/rbc_ref.sv
+++ b/tb/rbc_ref.sv
@@ -4,6 +4,10 @@
   localparam logic [31:0] TIMEOUT_RESET = 32'h8000_0400;
   localparam int LANE_MAX = 65535;
 
+  // ID bits 31:8, the block name and the revision
+  localparam logic [15:0] ID_NAME = 16'h5242;
+  localparam logic [7:0] ID_REVISION = 8'h02;
+
   // cause bits of a failure log entry
   localparam int CAUSE_MISMATCH = 0;
   localparam int CAUSE_OVERLAP = 1;
@@ -56,6 +60,15 @@
     return {request.seed, request.length[4:0], request.address, request.tag};
   endfunction
 
+  function automatic logic [31:0] id_value(int log_depth);
+    return {ID_NAME, ID_REVISION, 8'(log_depth)};
+  endfunction
+
+  // bit 4 is set while the log holds log_depth entries
+  function automatic logic [31:0] log_status_value(int entries, int log_depth);
+    return {27'b0, entries == log_depth, 4'(entries)};
+  endfunction
+
   function automatic logic [31:0] length_mask(int length);
     if (length >= 32) return '1;
     return (32'd1 << length) - 32'd1;
@@ -381,6 +394,10 @@
       if (log.size() > 0) void'(log.pop_front());
     endfunction
 
+    function logic [31:0] log_status();
+      return log_status_value(log.size(), log_depth);
+    endfunction
+
   endclass
 
 endpackage
diff -ru a/tb/rbc_scoreboard.sv b/tb/rbc_scoreboard.sv
--- a/tb/rbc_scoreboard.sv
+++ b/tb/rbc_scoreboard.sv
@@ -948,7 +948,7 @@
       ring_expect(REG_LINK_RESETS, model.link_resets, {where, ": LINK_RESETS"});
       ring_expect(REG_REISSUE, model.reissue, {where, ": REISSUE"});
       ring_expect(REG_LOG_DROPPED, model.log_dropped, {where, ": LOG_DROPPED"});
-      ring_expect(REG_LOG_STATUS, model.log.size(), {where, ": LOG_STATUS"});
+      ring_expect(REG_LOG_STATUS, model.log_status(), {where, ": LOG_STATUS"});
       for (int lane = 0; lane < 32; lane++) begin
         string name = $sformatf("%s: LANE_ERR[%0d]", where, lane);
         if (model.lane_uncertain[lane])
@@ -983,7 +983,7 @@
         post_log_entry(model.log[0], $sformatf("%s: log entry %0d", where, index), index < full_entries);
         ring_put(REG_LOG_POP, random_word(), "LOG_POP");
         model.pop_log();
-        ring_expect(REG_LOG_STATUS, model.log.size(), $sformatf("%s: LOG_STATUS after LOG_POP %0d", where, index));
+        ring_expect(REG_LOG_STATUS, model.log_status(), $sformatf("%s: LOG_STATUS after LOG_POP %0d", where, index));
         index++;
       end
     endfunction
diff -ru a/tb/rbc_tb.sv b/tb/rbc_tb.sv
--- a/tb/rbc_tb.sv
+++ b/tb/rbc_tb.sv
@@ -248,7 +248,8 @@
   task automatic read_id();
     logic [31:0] id;
     ring_read(REG_ID, id);
-    if (id[31:8] !== 24'h524201) bench.fail($sformatf("ID reads 0x%08h, expected 0x524201 in bits 31:8", id));
+    if (id[31:8] !== {ID_NAME, ID_REVISION})
+      bench.fail($sformatf("ID reads 0x%08h, expected 0x%04h%02h in bits 31:8", id, ID_NAME, ID_REVISION));
     if (id[7:0] < 2 || id[7:0] > 5) bench.fail($sformatf("ID gives LOG_DEPTH %0d, outside 2 to 5", id[7:0]));
     else model.log_depth = int'(id[7:0]);
     $display("LOG_DEPTH %0d", model.log_depth);
@@ -310,6 +311,20 @@
     while (bench.accepted_total == seen) @(posedge clk_core);
   endtask
 
+  // short failing requests, then LOG_STATUS and LOG_DROPPED once they are returned
+  task automatic log_failures(int count, string where);
+    for (int i = 0; i < count; i++) begin
+      job_t job = bench.job_of(bench.random_request(i, 4, 4), PLAN_WHOLE, 16);
+      job.corrupt = bench.random_corruption(4, 1);
+      void'(bench.submit(job));
+    end
+    drain(20000.0, where);
+    bench.ring_expect(REG_LOG_STATUS, model.log_status(),
+                      $sformatf("%s: LOG_STATUS with %0d entries, %0d dropped", where, model.log.size(), model.log_dropped));
+    bench.ring_expect(REG_LOG_DROPPED, model.log_dropped, {where, ": LOG_DROPPED"});
+    ring_sync();
+  endtask
+
   // runs
 
   task automatic run_workload();
@@ -837,7 +852,7 @@
     ring_read(REG_ID, id);
     bench.ring_put(REG_ID, ~id, "ID write");
     bench.ring_expect(REG_ID, id, "ID after a write");
-    bench.ring_put(REG_LOG_STATUS, 32'hF, "LOG_STATUS write");
+    bench.ring_put(REG_LOG_STATUS, 32'h1F, "LOG_STATUS write");
     bench.ring_expect(REG_LOG_STATUS, '0, "LOG_STATUS after a write");
     bench.ring_put(REG_LOG_CAUSE, random_word(), "LOG_CAUSE write");
 
@@ -910,6 +925,17 @@
     drain(20000.0, "log refill");
     check_all("log refill", 0);
 
+    // the log filled one failure at a time, to its depth and two past it
+    for (int i = 0; i < model.log_depth + 2; i++) log_failures(1, "log step");
+
+    // the first pop leaves the log no longer full, and one more failure fills it again
+    bench.ring_put(REG_LOG_POP, random_word(), "LOG_POP");
+    model.pop_log();
+    bench.ring_expect(REG_LOG_STATUS, model.log_status(), "LOG_STATUS after the first pop of the full log");
+    ring_sync();
+    log_failures(1, "log step refill");
+    check_all("log step", 0);
+
     // clearing writes
     bench.ring_put(REG_CHECKED, random_word(), "CHECKED");
     bench.ring_put(REG_FAILED, random_word(), "FAILED");
@@ -1020,6 +1046,7 @@
       $display("link reset returned %0d tags", bench.link_reset_returns - returns_before);
       recover_check("link reset");
       bench.ring_expect(REG_KEY_LO, key[31:0], "KEY_LO after the link reset");
+      bench.ring_expect(REG_ID, id_value(model.log_depth), "ID after the link reset");
       bench.ring_expect(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after the link reset");
     end
     bench.auto_left = 0;
@@ -1034,6 +1061,7 @@
     int probe;
     longint accepted;
     set_configuration(key, 32'h8000_0000 | epoch);
+    log_failures(model.log_depth + 1, "reset_core log fill");
     bench.background(16, 120, 32, 0);
     while (bench.accepted_total < 150) @(posedge clk_core);
     link_cycles($urandom_range(40));
@@ -1059,6 +1087,11 @@
     bench.ring_expect(REG_KEY_HI, key[63:32], "KEY_HI after the core reset");
     bench.ring_expect(REG_TIMEOUT, 32'h8000_0000 | epoch, "TIMEOUT after the core reset");
 
+    // read well ahead of the first request, which waits out the quarantine
+    bench.ring_expect(REG_LOG_STATUS, '0, "LOG_STATUS after the core reset");
+    bench.ring_expect(REG_LOG_DROPPED, '0, "LOG_DROPPED after the core reset");
+    bench.ring_expect(REG_ID, id_value(model.log_depth), "ID after the core reset");
+
     // a stale partial after its tag is reissued merges into the new request
     begin
       request_t request = bench.random_request(stale[0].tag, 8, 8);
@@ -1083,7 +1116,7 @@
       if (round == 0) begin
         // an odd count, the last access clearing CHECKED
         drain(20000.0, "reset_ring quiet");
-        if (bench.ring_accesses % 2 == 1) bench.ring_expect(REG_ID, {24'h524201, 8'(model.log_depth)}, "ID");
+        if (bench.ring_accesses % 2 == 1) bench.ring_expect(REG_ID, id_value(model.log_depth), "ID");
         bench.ring_put(REG_CHECKED, '0, "CHECKED");
         model.checked = 0;
       end else begin
@@ -1094,7 +1127,7 @@
           void'(bench.submit(job));
         end
         drain(20000.0, "reset_ring quiet");
-        if (bench.ring_accesses % 2 == 0) bench.ring_expect(REG_ID, {24'h524201, 8'(model.log_depth)}, "ID");
+        if (bench.ring_accesses % 2 == 0) bench.ring_expect(REG_ID, id_value(model.log_depth), "ID");
         bench.ring_put(REG_LOG_POP, '0, "LOG_POP");
         model.pop_log();
       end
@@ -1107,11 +1140,12 @@
       ring_reset_burst(key[31:0], "reset_ring");
       bench.ring_expect(REG_KEY_HI, key[63:32], "KEY_HI after the ring reset");
       bench.ring_expect(REG_TIMEOUT, timeout, "TIMEOUT after the ring reset");
+      bench.ring_expect(REG_ID, id_value(model.log_depth), "ID after the ring reset");
       link_cycles(300);
       bench.auto_left = 0;
       drain(20000.0, "reset_ring");
       bench.ring_expect(REG_CHECKED, model.checked, "CHECKED after the ring reset");
-      bench.ring_expect(REG_LOG_STATUS, model.log.size(), "LOG_STATUS after the ring reset");
+      bench.ring_expect(REG_LOG_STATUS, model.log_status(), "LOG_STATUS after the ring reset");
       ring_sync();
     end
     bench.ring_put(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT");
@@ -1144,6 +1178,8 @@
       wait_link_reset_over();
       recover_check($sformatf("link reset, step %0d", step));
     end
+    bench.ring_expect(REG_ID, id_value(model.log_depth), "ID after the link resets");
+    ring_sync();
 
     // core alone, stepped after a request and after a final beat, with a ring read in flight
     for (int step = 0; step < 18; step++) begin
@@ -1166,6 +1202,7 @@
       recover_check($sformatf("core reset, step %0d", step));
     end
     bench.ring_expect(REG_KEY_LO, key[31:0], "KEY_LO after the core resets");
+    bench.ring_expect(REG_ID, id_value(model.log_depth), "ID after the core resets");
     ring_sync();
 
     // a link reset inside a core reset, released a few cycles to a few tens of cycles earlier
@@ -1195,8 +1232,15 @@
       bench.ring_forget(id);
       ring_reset_burst(key[31:0], $sformatf("ring reset, step %0d", step));
       bench.ring_expect(REG_TIMEOUT, timeout, "TIMEOUT after the ring reset");
+      bench.ring_expect(REG_ID, id_value(model.log_depth), "ID after the ring reset");
     end
 
+    // a full log, which the resets of every domain clear
+    bench.auto_left = 0;
+    drain(20000.0, "reset_all log fill");
+    log_failures(model.log_depth + 1, "reset_all log fill");
+    bench.background(16, 16, 16, 30);
+
     // all together
     for (int step = 0; step < 3; step++) begin
       wait_retire(bench.retire_count);
@@ -1206,6 +1250,8 @@
       bench.background(16, 16, 16, 30);
       ring_reset_burst(KEY_RESET[31:0], $sformatf("all resets, round %0d", step));
       bench.ring_expect(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after all resets");
+      bench.ring_expect(REG_LOG_STATUS, '0, "LOG_STATUS after all resets");
+      bench.ring_expect(REG_ID, id_value(model.log_depth), "ID after all resets");
       recover_check($sformatf("all resets, round %0d", step));
       bench.auto_left = 0;
       drain(20000.0, "all resets");
diff -ru a/tb/rbc_test_tb.sv b/tb/rbc_test_tb.sv
--- a/tb/rbc_test_tb.sv
+++ b/tb/rbc_test_tb.sv
@@ -86,6 +86,7 @@
   string test_name = "";
   int seed = 0;
   int errors = 0;
+  int log_depth = 0;
   real link_period = 1.0;
   real core_period = 0.941;
   real ring_period = 20.0;
@@ -329,8 +330,9 @@
     repeat (3) @(posedge clk_ring);
     #(ring_delta);
     ring_access(ring_frame(0, REG_ID, random_word(), 0, 0), answer, answered);
-    if (answered !== 1'b1 || answer[43] !== 1'b0 || answer[31:8] !== 24'h524201)
+    if (answered !== 1'b1 || answer[43] !== 1'b0 || answer[31:8] !== {ID_NAME, ID_REVISION})
       fail($sformatf("%s: ID read at the fourth ring edge after the resets answered 0x%012h", where, answer));
+    log_depth = int'(answer[7:0]);
   endtask
 
   // released clear of every core and ring edge, so that no synchronizer sees a pin change at its edge
@@ -430,6 +432,7 @@
     ring_check(0, REG_CHECKED, random_word(), 2, {where, ": CHECKED"});
     ring_check(0, REG_FAILED, random_word(), 1, {where, ": FAILED"});
     ring_check(0, REG_LINK_RESETS, random_word(), 0, {where, ": LINK_RESETS"});
+    ring_check(0, REG_LOG_STATUS, random_word(), log_status_value(1, log_depth), {where, ": LOG_STATUS"});
     ring_check(0, REG_LANE_ERR + 9'(lane), random_word(), 1, $sformatf("%s: LANE_ERR[%0d]", where, lane));
   endtask
 
@@ -831,7 +834,8 @@
       scan_en = 0;
       #(20.0);
       capture_read(REG_LOG_STATUS, {where, ": LOG_STATUS"}, data);
-      if (data !== 32'd1) fail($sformatf("%s: LOG_STATUS reads 0x%08h in capture, expected 1", where, data));
+      if (data !== log_status_value(1, log_depth))
+        fail($sformatf("%s: LOG_STATUS reads 0x%08h in capture, expected 0x%08h", where, data, log_status_value(1, log_depth)));
       foreach (log_dws[k]) begin
         request_t held = request[round];
         logic [31:0] want = pattern(KEY_RESET, held.seed, held.address + 38'(log_dws[k]));
