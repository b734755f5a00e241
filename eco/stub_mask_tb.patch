--- a/tb/weymouth_model.sv
+++ b/tb/weymouth_model.sv
@@ -35,6 +35,7 @@
   typedef struct packed {
     logic       enable;
     logic       l1_mask;
+    logic [3:0] stub_mask;
     logic [4:0] bend_lo;
     logic [4:0] bend_hi;
     logic [3:0] time_win;
@@ -95,6 +96,7 @@
     reg_set_t regs;
     regs.enable = 1'b1;
     regs.l1_mask = 1'b0;
+    regs.stub_mask = 4'h0;
     regs.bend_lo = 5'h1C;
     regs.bend_hi = 5'h04;
     regs.time_win = 4'h2;
@@ -109,6 +111,7 @@
       ADDR_CTRL: begin
         next.enable = data[0];
         next.l1_mask = data[1];
+        next.stub_mask = data[5:2];
       end
       ADDR_BEND_LO: next.bend_lo = data[4:0];
       ADDR_BEND_HI: next.bend_hi = data[4:0];
@@ -128,7 +131,7 @@
   function automatic logic [15:0] read_reg(reg_set_t regs, logic [7:0] addr);
     case (addr)
       ADDR_ID: return ID_VALUE;
-      ADDR_CTRL: return 16'({regs.l1_mask, regs.enable});
+      ADDR_CTRL: return 16'({regs.stub_mask, regs.l1_mask, regs.enable});
       ADDR_BEND_LO: return 16'(regs.bend_lo);
       ADDR_BEND_HI: return 16'(regs.bend_hi);
       ADDR_TIME_WIN: return 16'(regs.time_win);
@@ -314,8 +317,11 @@
     return res;
   endfunction
 
-  // concentrator: |bend|, then region, then the region's own order
-  function automatic frame_t concentrate(window_result_t res);
+  // concentrator: |bend|, then region, then the region's own order. A region's kept stubs 0
+  // and 1 enter in one cycle and 2 and 3 in the next, and each pair is left out when its
+  // region's bit of CTRL.stub_mask was 1 in the cycle in which it entered.
+  function automatic frame_t concentrate(window_result_t res, logic [3:0] first_mask = '0,
+                                         logic [3:0] second_mask = '0);
     frame_t frame = '0;
     logic [15:0] used = '0;
     int best;
@@ -323,6 +329,9 @@
     int key;
     cand_t cand;
 
+    for (int s = 0; s < 16; s++)
+      used[s] = (s % 4 < 2) ? first_mask[s / 4] : second_mask[s / 4];
+
     for (int rank = 0; rank < 8; rank++) begin
       best = -1;
       best_key = 0;
--- a/tb/weymouth_tb.sv
+++ b/tb/weymouth_tb.sv
@@ -124,6 +124,7 @@
 
   typedef struct packed {
     int                     ver;
+    int                     mask_ver;
     la_state_t [REGIONS-1:0] la;
   } hyp_t;
 
@@ -252,6 +253,15 @@
   int incomplete_by_latency[512] = '{default: 0};
   frame_t recent_frames[4];
   int recent_c0[4];
+  int mask_frames = 0;
+  int mask_full_frames = 0;
+  int mask_changed_frames = 0;
+  int mask_moved_up = 0;
+  int mask_window_frames = 0;
+  int mask_window_told = 0;
+  int mask_window_old = 0;
+  int mask_window_split = 0;
+  int mask_window_new = 0;
 
   event core_tick;
   event reg_tick;
@@ -316,6 +326,23 @@
     return int'(versions[lo].regs.l1_mask);
   endfunction
 
+  // stub_mask from c_first to c_last, or -1 while a write that changes it may be in flight
+  function automatic int stub_mask_in_force(int c_first, int c_last);
+    int lo;
+    int hi;
+    version_band(c_first, c_last, 0, lo, hi);
+    for (int v = lo + 1; v <= hi; v++)
+      if (versions[v].regs.stub_mask != versions[lo].regs.stub_mask) return -1;
+    return int'(versions[lo].regs.stub_mask);
+  endfunction
+
+  // the lowest version from which the stub_mask of version m2 holds, not below m1
+  function automatic int mask_floor(int m1, int m2);
+    int v = m2;
+    while (v > m1 && versions[v - 1].regs.stub_mask == versions[v].regs.stub_mask) v--;
+    return v;
+  endfunction
+
   function automatic int reset_version(int f);
     for (int v = versions.size() - 1; v >= 0; v--)
       if (versions[v].q == f && versions[v].a == f) return v;
@@ -833,6 +860,45 @@
     own_late_wins += late;
   endtask
 
+  // what the stub mask did to a checked frame
+  task automatic count_mask_cases(frame_t frame, window_result_t res, int c0, logic [3:0] first_mask,
+                                  logic [3:0] second_mask);
+    frame_t open_frame = concentrate(res);
+    frame_t old_frame;
+    frame_t split_frame;
+    frame_t new_frame;
+    int lo;
+    int hi;
+    bit found;
+    if ((first_mask | second_mask) != '0) begin
+      mask_frames++;
+      if ((first_mask & second_mask) == 4'hF) mask_full_frames++;
+      if (frame != open_frame) mask_changed_frames++;
+      // a stub that shows only because a masked pair gave up its rank
+      for (int a = 0; a < 8; a++) begin
+        if (!frame.valid[a]) continue;
+        found = 0;
+        for (int b = 0; b < 8; b++)
+          if (open_frame.valid[b] && open_frame.data[b] == frame.data[a]) found = 1;
+        if (!found) begin
+          mask_moved_up++;
+          break;
+        end
+      end
+    end
+    if (stub_mask_in_force(c0, c0 + FRAME_OFFSET + 1) >= 0) return;
+    mask_window_frames++;
+    version_band(c0, c0 + FRAME_OFFSET + 1, 0, lo, hi);
+    old_frame = concentrate(res, versions[lo].regs.stub_mask, versions[lo].regs.stub_mask);
+    split_frame = concentrate(res, versions[lo].regs.stub_mask, versions[hi].regs.stub_mask);
+    new_frame = concentrate(res, versions[hi].regs.stub_mask, versions[hi].regs.stub_mask);
+    if (old_frame == split_frame && split_frame == new_frame) return;
+    mask_window_told++;
+    if (first_mask != second_mask) mask_window_split++;
+    else if (first_mask == versions[lo].regs.stub_mask) mask_window_old++;
+    else mask_window_new++;
+  endtask
+
   task automatic evaluate_window(int c0);
     int f;
     bit lossy;
@@ -848,6 +914,12 @@
     window_result_t chosen_res;
     int lo;
     int hi;
+    int mask_lo;
+    int mask_hi;
+    logic [3:0] first_mask;
+    logic [3:0] second_mask;
+    logic [3:0] chosen_first = '0;
+    logic [3:0] chosen_second = '0;
     bit dup;
     bit have_shown = 0;
     bit have_chosen = 0;
@@ -866,36 +938,53 @@
     if (cls == W_OPTIONAL) begin
       hyps.delete();
       h.ver = reset_version(f);
+      h.mask_ver = h.ver;
       h.la = no_duplicates();
       hyps.push_back(h);
     end
 
+    // The stub mask judges each pair as it enters the concentrator, so its band reaches from
+    // the window's first cycle on the links to the frame's last cycle. The first pair may
+    // take the old mask and the second the new one, never the reverse.
     foreach (hyps[n]) begin
       version_band(c0, c0 + 3, hyps[n].ver, lo, hi);
+      version_band(c0, c0 + FRAME_OFFSET + 1, hyps[n].mask_ver, mask_lo, mask_hi);
       for (int v = lo; v <= hi; v++)
         for (int run = 1; run >= ((cls == W_OPTIONAL) ? 0 : 1); run--) begin
           res = history.window(c0, versions[v].regs, hyps[n].la, run[0]);
-          frame = concentrate(res);
-          if (!have_shown) begin
-            shown = frame;
-            have_shown = 1;
-          end
-          if (!frame_matches(frame, c0, lossy, cls == W_NORMAL && !lossy)) continue;
-          if (!have_chosen) begin
-            chosen = frame;
-            chosen_res = res;
-            have_chosen = 1;
+          for (int m1 = mask_lo; m1 <= mask_hi; m1++) begin
+            if (m1 > mask_lo && versions[m1].regs.stub_mask == versions[m1 - 1].regs.stub_mask) continue;
+            for (int m2 = m1; m2 <= mask_hi; m2++) begin
+              if (m2 > m1 && versions[m2].regs.stub_mask == versions[m2 - 1].regs.stub_mask) continue;
+              first_mask = versions[m1].regs.stub_mask;
+              second_mask = versions[m2].regs.stub_mask;
+              frame = concentrate(res, first_mask, second_mask);
+              if (!have_shown) begin
+                shown = frame;
+                have_shown = 1;
+              end
+              if (!frame_matches(frame, c0, lossy, cls == W_NORMAL && !lossy)) continue;
+              if (!have_chosen) begin
+                chosen = frame;
+                chosen_res = res;
+                chosen_first = first_mask;
+                chosen_second = second_mask;
+                have_chosen = 1;
+              end
+              cand.ver = v;
+              cand.mask_ver = mask_floor(m1, m2);
+              cand.la = next_state(res);
+              dup = 0;
+              foreach (next[m]) if (next[m] == cand) dup = 1;
+              if (!dup) next.push_back(cand);
+            end
           end
-          cand.ver = v;
-          cand.la = next_state(res);
-          dup = 0;
-          foreach (next[m]) if (next[m] == cand) dup = 1;
-          if (!dup) next.push_back(cand);
         end
     end
 
     if (next.size() == 0 && hyps.size() == 0) begin
       h.ver = versions.size() - 1;
+      h.mask_ver = h.ver;
       h.la = no_duplicates();
       hyps.push_back(h);
     end
@@ -903,12 +992,16 @@
       report_frame(shown, c0, lossy ? "before a core reset" :
                               cls == W_OPTIONAL ? "first window after a core reset" : "exact");
       version_band(c0, c0 + 3, hyps[0].ver, lo, hi);
+      version_band(c0, c0 + FRAME_OFFSET + 1, hyps[0].mask_ver, mask_lo, mask_hi);
       res = history.window(c0, versions[lo].regs, hyps[0].la, 1'b1);
       cand.ver = lo;
+      cand.mask_ver = mask_lo;
       cand.la = next_state(res);
       next.push_back(cand);
       chosen = shown;
       chosen_res = res;
+      chosen_first = versions[mask_lo].regs.stub_mask;
+      chosen_second = chosen_first;
     end
     hyps = next;
     if (hyps.size() > hyp_peak) hyp_peak = hyps.size();
@@ -919,6 +1012,7 @@
 
     note_latency(chosen, c0);
     count_cases(chosen, chosen_res, c0);
+    if (cls == W_NORMAL && !lossy) count_mask_cases(chosen, chosen_res, c0, chosen_first, chosen_second);
     for (int b = 3; b > 0; b--) begin
       recent_frames[b] = recent_frames[b - 1];
       recent_c0[b] = recent_c0[b - 1];
@@ -2061,6 +2155,121 @@
     $display("mask: %0d triggers masked, %0d events", masked_trigs.size(), events_seen);
   endtask
 
+  // ---------------------------------------------------------------- stub mask
+
+  task automatic ctrl_step(logic [15:0] value, int settle);
+    reg_write_task(ADDR_CTRL, value);
+    reg_read_task(ADDR_CTRL);
+    wait_cycles(settle);
+  endtask
+
+  function automatic int events_while_masked();
+    int n = 0;
+    foreach (trigs[i])
+      if (trigs[i].status == T_SENT && stub_mask_in_force(trigs[i].cycle, trigs[i].cycle) > 0) n++;
+    return n;
+  endfunction
+
+  task automatic test_stub_mask();
+    logic [3:0] pairs[5] = '{4'b0011, 4'b1001, 4'b0110, 4'b1011, 4'b1111};
+    start_run(1);
+
+    // reset value and field width, under load: most regions keep three or four stubs
+    reg_read_task(ADDR_CTRL);
+    reg_write_task(ADDR_L1_LATENCY, 16'd20);
+    hits_on = 1;
+    bg_percent = 10;
+    track_count = 4;
+    edge_percent = 20;
+    tie_percent = 10;
+    trig_percent = 2;
+    stall_percent = 10;
+    wait_traffic_restart();
+    wait_cycles(30);
+    ctrl_step(16'hFFFD, 40);
+    ctrl_step(16'hFFC1, 40);
+
+    // each region alone, then several together and all four
+    for (int r = 0; r < REGIONS; r++) ctrl_step(16'h0001 | 16'(1 << (2 + r)), 60);
+    foreach (pairs[i]) ctrl_step(16'h0001 | (16'(pairs[i]) << 2), 50);
+    ctrl_step(16'h0001, 40);
+
+    // with CTRL.enable: regions off with the mask set, on again, and both changed at once
+    ctrl_step(16'h0014, 40);
+    ctrl_step(16'h0015, 50);
+    ctrl_step(16'h0020, 40);
+    ctrl_step(16'h0009, 50);
+
+    // mask changes back to back under load
+    for (int n = 0; n < 16; n++) begin
+      reg_write_task(ADDR_CTRL, 16'h0001 | 16'(pick(0, 15) << 2));
+      if (chance(40)) wait_cycles(pick(0, 12));
+    end
+    reg_read_task(ADDR_CTRL);
+    wait_cycles(40);
+
+    // duplicates across windows while a region is masked and after it is cleared
+    track_count = 1;
+    bg_percent = 5;
+    pattern = PAT_DUPLICATE;
+    ctrl_step(16'h0011, 100);
+    ctrl_step(16'h0001, 60);
+    pattern = PAT_NONE;
+    track_count = 4;
+    bg_percent = 10;
+
+    // core reset with the field set clears it
+    ctrl_step(16'h0029, 60);
+    core_reset(20, 0);
+    reg_read_task(ADDR_CTRL);
+    wait_traffic_restart();
+    wait_cycles(60);
+
+    // core reset with the field set, a CTRL write in the first clk_reg cycle after it
+    ctrl_step(16'h0019, 30);
+    core_reset(25, 1);
+    @(posedge clk_reg);
+    reg_write_task(ADDR_CTRL, 16'h0025);
+    reg_read_task(ADDR_CTRL);
+    wait_traffic_restart();
+    wait_cycles(60);
+
+    // register-port reset alone keeps the field, then one with a CTRL write in its first cycle
+    reg_reset(3);
+    reg_read_task(ADDR_CTRL);
+    wait_cycles(80);
+    reg_reset(2);
+    reg_write_task(ADDR_CTRL, 16'h000D);
+    reg_read_task(ADDR_CTRL);
+    wait_cycles(60);
+
+    // register-port reset while a write of the field waits for its acknowledge
+    fork
+      reg_write_task(ADDR_CTRL, 16'h0031);
+      begin
+        wait (host_state == H_WAIT_ACK);
+        repeat (2) @(reg_tick);
+        reg_reset(3);
+      end
+    join
+    wait_cycles(40);
+    reg_read_task(ADDR_CTRL);
+    wait_cycles(40);
+    ctrl_step(16'h0001, 40);
+    read_all();
+    drain();
+
+    $display("stub mask: %0d frames masked (%0d with every region, %0d changed, %0d with a stub moved up), %0d events with the mask set",
+             mask_frames, mask_full_frames, mask_changed_frames, mask_moved_up, events_while_masked());
+    $display("stub mask: %0d frames during a write, %0d of them telling the outcomes apart (old %0d, one pair %0d, new %0d)",
+             mask_window_frames, mask_window_told, mask_window_old, mask_window_split, mask_window_new);
+    if (mask_changed_frames < 100 || mask_moved_up < 50 || mask_full_frames < 10)
+      fail("stub mask test: too few frames changed by the mask");
+    if (mask_window_told < 10)
+      fail("stub mask test: too few frames during a write tell the outcomes apart");
+    if (events_while_masked() < 5) fail("stub mask test: too few events sent with the mask set");
+  endtask
+
   // ---------------------------------------------------------------- main
 
   initial begin
@@ -2084,6 +2293,7 @@
       "duplicate": test_duplicate();
       "random": test_random();
       "mask": test_mask();
+      "stub_mask": test_stub_mask();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finished = 1;
