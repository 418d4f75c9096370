diff --git a/tb/lpl_model.sv b/tb/lpl_model.sv
--- a/tb/lpl_model.sv
+++ b/tb/lpl_model.sv
@@ -108,6 +108,7 @@ package lpl_model_pkg;
 
     // decoded active settings
     bit        enable;
+    bit        fast_fall;
     int        zone_w;
     int        zone_h;
     int        hstep;
@@ -241,6 +242,7 @@ package lpl_model_pkg;
 
     function void decode();
       enable       = act[W_CTRL][0];
+      fast_fall    = act[W_CTRL][2];
       zone_w       = act[W_ZONE_SIZE][10:3] * 8;
       zone_h       = act[W_ZONE_SIZE][25:16];
       hstep        = act[W_INTERP_STEP][11:0];
@@ -334,7 +336,7 @@ package lpl_model_pkg;
       int w = addr >> 2;
       int r = ready_state(cycle);
       either = 0;
-      if (w == W_CTRL) return {30'b0, update, pend[W_CTRL][0]};
+      if (w == W_CTRL) return {29'b0, pend[W_CTRL][2], update, pend[W_CTRL][0]};
       if (w == W_STATUS) begin
         either[3] = r == 2;
         return {28'b0, r == 1, extra_lines, long_line, overrun};
@@ -346,7 +348,7 @@ package lpl_model_pkg;
     function void write(int addr, bit [31:0] data);
       int w = addr >> 2;
       if (w == W_CTRL) begin
-        pend[W_CTRL] = {31'b0, data[0]};
+        pend[W_CTRL] = {29'b0, data[2], 1'b0, data[0]};
         if (data[1]) update = 1;
       end else if (w == W_STATUS) begin
         if (data[0]) overrun = 0;
@@ -605,7 +607,8 @@ package lpl_model_pkg;
             last_ratio[z] = int'(ratio);
             if (T_PASS + k * 2048 + 4 * (z >> 2) < cut) begin
               g = slot[z][11:0];
-              g += imax(-step, imin(step, target - g));
+              if (fast_fall && target < g) g = target;
+              else g += imax(-step, imin(step, target - g));
               slot[z] = {3'b0, mark, g[11:0]};
             end
           end
diff --git a/tb/lpl_tb.sv b/tb/lpl_tb.sv
--- a/tb/lpl_tb.sv
+++ b/tb/lpl_tb.sv
@@ -2079,7 +2079,7 @@ module lpl_tb #(
     queue_write(A_ZONE_SIZE, {6'b0, 10'(zh), 5'b0, 8'(zw / 8), 3'b0});
     queue_write(A_INTERP_STEP, $urandom_range(2) == 0 ? $urandom : {4'b0, 12'(4096 / zh), 4'b0, 12'(4096 / zw)});
     queue_write(A_SHIFTS, {20'b0, 4'($urandom_range(12)), 4'b0, 4'($urandom_range(6))});
-    queue_write(A_STEP, $urandom);
+    queue_write(A_STEP, $urandom_range(1) ? $urandom : $urandom_range(128));
     queue_write(A_GLOBAL_LIMIT, $urandom_range(2) == 0 ? 32'hFFFF_FFFF : $urandom_range(400000));
     if ($urandom_range(1))
       for (int i = 0; i < 8; i++) begin
@@ -2134,13 +2134,14 @@ module lpl_tb #(
             endcase
           end
           random_settings();
-          if ($urandom_range(4) != 0) commit($urandom_range(3) != 0);
+          if ($urandom_range(4) != 0) wr(A_CTRL, {29'b0, 1'($urandom), 1'b1, 1'($urandom_range(3) != 0)});
         end
       join
       rd_check(A_STATUS);
       rd_check(A_EXTENT);
       wr(A_STATUS, 32'h7);
     end
+    wr(A_CTRL, {29'b0, 1'($urandom), 2'b11});
     send_frame(128, 4, blank_after_pass(1, 2));
   endtask
 
@@ -2242,11 +2243,225 @@ module lpl_tb #(
     if (missed) fail("the schedule constants of the model differ from the implementation");
   endtask
 
+  // FAST_FALL
+
+  typedef enum {RATE_STEP_FALL, RATE_FAST_FALL, RATE_STEP_RISE} rate_case_t;
+
+  int        settle = blank_after_pass(1, 2);
+  bit [31:0] low_limit;
+  int        start_gain [2048];
+  int        start_step;
+  int        start_col;
+  int        start_row;
+
+  task automatic ctrl_expect(bit [31:0] expected);
+    bit [31:0] value;
+    rd(A_CTRL, value);
+    if (value !== expected) fail($sformatf("CTRL read 0x%08h, expected 0x%08h", value, expected));
+  endtask
+
+  task automatic rate_settings(bit [31:0] limit, bit [11:0] step, bit [2:0] ctrl);
+    queue_write(A_STEP, step);
+    queue_write(A_GLOBAL_LIMIT, limit);
+    queue_write(A_CTRL, ctrl);
+    burst_write();
+  endtask
+
+  // gains and settings that the next blank starts from, after its sweep
+  function automatic void save_gains();
+    foreach (start_gain[z])
+      start_gain[z] = m0().shown_gain(z);
+    start_step = m0().step;
+    start_col = m0().last_col;
+    start_row = m0().last_row;
+  endfunction
+
+  task automatic rate_send();
+    save_gains();
+    send_frame(128, 4, settle);
+    wait_cycles(LATENCY + 2);
+    if (cands.size() != 1) fail("bench: the frame after the blank leaves the outcome open");
+    if (!m0().enable) fail("bench: ENABLE is 0 in a frame that shows the rate limit");
+  endtask
+
+  // every zone of the last frame moved as the case says, and the frame showed
+  // the new gains, so that the output compare judged them
+  function automatic void rate_check(rate_case_t kind);
+    string names [3] = '{"a fall limited to STEP", "a fall straight to the target", "a rise limited to STEP"};
+    for (int z = 0; z < 2048; z++)
+      if (z % 64 <= start_col && z / 64 <= start_row) begin
+        int g = start_gain[z];
+        int target = m0().ratio_to_gain(m0().last_ratio[z]);
+        int expected = kind == RATE_FAST_FALL ? target : kind == RATE_STEP_FALL ? g - start_step : g + start_step;
+        bit apart = kind == RATE_STEP_RISE ? target > g + start_step : target < g - start_step;
+        if (!apart)
+          fail($sformatf("bench: zone %0d, gain 0x%03h, target 0x%03h, STEP 0x%03h do not give %s",
+                         z, g, target, start_step, names[kind]));
+        if (m0().slot[z] != {3'b000, m0().mark, 12'(expected)})
+          fail($sformatf("rate limit of zone %0d: gain 0x%03h to target 0x%03h gave 0x%03h, expected %s to 0x%03h",
+                         z, g, target, m0().slot[z][11:0], names[kind], expected));
+        if (m0().zone_gain[z] != expected) fail($sformatf("bench: zone %0d does not show its new gain", z));
+      end
+  endfunction
+
+  task automatic rate_frame(rate_case_t kind);
+    rate_send();
+    rate_check(kind);
+  endtask
+
+  // the commit of the aimed frame carries old_value with UPDATE, and CTRL is
+  // written with the other value so that the core applies it delta cycles
+  // after that commit; the blank after the aimed frame takes a fall of more
+  // than STEP, which tells the two apart
+  task automatic fast_fall_collision(bit old_value, int offset, int delta);
+    ahb_txn q [$];
+    longint anchor;
+    longint sof_cycle;
+    bit expected = delta < 0 ? !old_value : old_value;
+    rate_settings(32'hFFFF_FFFF, 12'hFFF, 3'b011);
+    send_frame(128, 4, settle);
+    rate_settings(low_limit, 12'h40, {old_value, 2'b11});
+    wait_until_cycle(eof_cycle + settle);
+    q.push_back(txn(1, A_CTRL, {29'b0, !old_value, 2'b01}));
+    aimed_frame(q, 128, 4, offset - delta, anchor);
+    sof_cycle = anchor + offset - delta;
+    rate_send();
+    if (m0().act[W_CTRL][2] != expected)
+      fail($sformatf("FAST_FALL written %s the commit in cycle %0d: the commit took %0d, expected %0d",
+                     delta < 0 ? "one cycle before" : "in the cycle of", sof_cycle, m0().act[W_CTRL][2], expected));
+    rate_check(expected ? RATE_FAST_FALL : RATE_STEP_FALL);
+    ctrl_expect({29'b0, !old_value, 2'b01});
+  endtask
+
+  task automatic test_fast_fall();
+    int offset;
+    int n;
+    wait_ready();
+
+    // reset value and read-back, alone and with ENABLE and UPDATE
+    ctrl_expect(32'h0);
+    wr(A_CTRL, 32'h4);
+    ctrl_expect(32'h4);
+    wr(A_CTRL, 32'h1);
+    ctrl_expect(32'h1);
+    wr(A_CTRL, 32'h5);
+    ctrl_expect(32'h5);
+    wr(A_CTRL, 32'h0);
+    ctrl_expect(32'h0);
+
+    // writes to the other words of the first eight leave FAST_FALL as it is
+    for (int value = 1; value >= 0; value--) begin
+      wr(A_CTRL, {29'b0, 1'(value), 2'b00});
+      for (int w = 1; w < 8; w++) begin
+        bit [31:0] data = reg_reset(w);
+        data[2] = !value;
+        queue_write(12'(4 * w), data);
+      end
+      burst_write();
+      ctrl_expect({29'b0, 1'(value), 2'b00});
+    end
+    wr(A_CTRL, 32'hFFFF_FFFE);
+    ctrl_expect(32'h6);
+    wr(A_CTRL, 32'h1);
+    ctrl_expect(32'h3);
+    wr(A_CTRL, 32'h7);
+    ctrl_expect(32'h7);
+
+    // gains at the target of the full global limit
+    setup_standard(16, 2, 0, 8);
+    ctrl_expect(32'h3);
+    scene_blocks(16, 2, 500, 900, 0);
+    send_frame(128, 4, 0);
+    ctrl_expect(32'h1);
+    m0().preview();
+    low_limit = 32'(fraction(m0().last_sum, 25));
+    send_frame(128, 4, settle);
+
+    // with FAST_FALL at 0 a fall is limited to STEP; FAST_FALL and UPDATE
+    // written in one frame are in the commit of the next start of frame, and
+    // the blank of that frame still limits the fall
+    rate_settings(low_limit, 12'h40, 3'b011);
+    send_frame(128, 4, settle);
+    n = frames_started;
+    fork
+      rate_frame(RATE_STEP_FALL);
+      begin
+        wait (frames_started == n + 1);
+        wait_until_cycle(sof_target + 20);
+        wr(A_CTRL, 32'h7);
+        ctrl_expect(32'h7);
+      end
+    join
+    rate_frame(RATE_STEP_FALL);
+    ctrl_expect(32'h5);
+    rate_frame(RATE_FAST_FALL);
+
+    // a rise with FAST_FALL at 1 is limited to STEP
+    rate_settings(32'hFFFF_FFFF, 12'h40, 3'b111);
+    send_frame(128, 4, settle);
+    rate_frame(RATE_STEP_RISE);
+
+    // FAST_FALL written between frames without UPDATE reads back and is not used
+    rate_settings(32'hFFFF_FFFF, 12'hFFF, 3'b011);
+    send_frame(128, 4, settle);
+    rate_settings(low_limit, 12'h40, 3'b011);
+    send_frame(128, 4, settle);
+    wr(A_CTRL, 32'h5);
+    ctrl_expect(32'h5);
+    rate_frame(RATE_STEP_FALL);
+
+    // a fabric reset alone keeps both copies, and a write of 0 without UPDATE
+    // leaves the committed 1 in use
+    rate_settings(32'hFFFF_FFFF, 12'hFFF, 3'b111);
+    send_frame(128, 4, settle);
+    rate_settings(low_limit, 12'h40, 3'b111);
+    send_frame(128, 4, settle);
+    fabric_reset(30.0);
+    ctrl_expect(32'h5);
+    wr(A_CTRL, 32'h1);
+    ctrl_expect(32'h1);
+    rate_frame(RATE_FAST_FALL);
+
+    // the rate limiter follows FAST_FALL with ENABLE at 0
+    rate_settings(32'hFFFF_FFFF, 12'hFFF, 3'b011);
+    send_frame(128, 4, settle);
+    rate_settings(low_limit, 12'h40, 3'b110);
+    send_frame(128, 4, settle);
+    wr(A_CTRL, 32'h7);
+    rate_frame(RATE_FAST_FALL);
+
+    // a core reset alone clears the pending copy; the active copy cannot be
+    // seen before the next commit reloads it, because the sweep leaves every
+    // gain at unity and the reset settings give every zone a target of unity
+    wr(A_CTRL, 32'h5);
+    ctrl_expect(32'h5);
+    core_reset_assert();
+    #30;
+    core_reset_release();
+    wait_ready();
+    ctrl_expect(32'h0);
+
+    // FAST_FALL written in the core cycle of a commit waits for the next
+    // one, and one cycle earlier it is in the commit
+    setup_standard(16, 2, 0, 8);
+    send_frame(128, 4, 0);
+    find_apply_offset(offset);
+    fast_fall_collision(0, offset, 0);
+    fast_fall_collision(0, offset, -1);
+    fast_fall_collision(1, offset, 0);
+    fast_fall_collision(1, offset, -1);
+  endtask
+
   task automatic run_test();
     case (test)
       "workload":    test_workload();
       "ahb":         test_ahb();
-      "commit":      test_commit();
+      "commit": begin
+        // the FAST_FALL cases follow a core reset, so that they start from reset values
+        test_commit();
+        reset_pulse(0);
+        test_fast_fall();
+      end
       "overrun":     test_overrun();
       "extent":      test_extent();
       "dim":         test_dim();
