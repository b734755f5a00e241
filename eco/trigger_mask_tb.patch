--- a/tb/weymouth_model.sv
+++ b/tb/weymouth_model.sv
@@ -34,6 +34,7 @@
   // read-write registers
   typedef struct packed {
     logic       enable;
+    logic       l1_mask;
     logic [4:0] bend_lo;
     logic [4:0] bend_hi;
     logic [3:0] time_win;
@@ -93,6 +94,7 @@
   function automatic reg_set_t reset_regs();
     reg_set_t regs;
     regs.enable = 1'b1;
+    regs.l1_mask = 1'b0;
     regs.bend_lo = 5'h1C;
     regs.bend_hi = 5'h04;
     regs.time_win = 4'h2;
@@ -104,7 +106,10 @@
   function automatic reg_set_t write_reg(reg_set_t regs, logic [7:0] addr, logic [15:0] data);
     reg_set_t next = regs;
     case (addr)
-      ADDR_CTRL: next.enable = data[0];
+      ADDR_CTRL: begin
+        next.enable = data[0];
+        next.l1_mask = data[1];
+      end
       ADDR_BEND_LO: next.bend_lo = data[4:0];
       ADDR_BEND_HI: next.bend_hi = data[4:0];
       ADDR_TIME_WIN: next.time_win = data[3:0];
@@ -123,7 +128,7 @@
   function automatic logic [15:0] read_reg(reg_set_t regs, logic [7:0] addr);
     case (addr)
       ADDR_ID: return ID_VALUE;
-      ADDR_CTRL: return 16'(regs.enable);
+      ADDR_CTRL: return 16'({regs.l1_mask, regs.enable});
       ADDR_BEND_LO: return 16'(regs.bend_lo);
       ADDR_BEND_HI: return 16'(regs.bend_hi);
       ADDR_TIME_WIN: return 16'(regs.time_win);
@@ -384,6 +389,13 @@
     logic [7:0] label;
   } trigger_t;
 
+  // CTRL.l1_mask: the trigger flag is ignored, BC0 and EC0 still act
+  function automatic logic [3:0] masked_code(logic [3:0] code, bit l1_mask);
+    logic [3:0] seen = code;
+    if (l1_mask) seen[CMD_TRIGGER] = 1'b0;
+    return seen;
+  endfunction
+
   function automatic command_state_t apply_commands(command_state_t state, bit phase0, bit valid,
                                                     logic [3:0] code, output trigger_t trig);
     command_state_t next = state;
--- a/tb/weymouth_tb.sv
+++ b/tb/weymouth_tb.sv
@@ -146,6 +146,7 @@
   localparam int T_LOST = 3;
 
   trig_rec_t trigs[$];
+  int        masked_trigs[$];
 
   // label guesses after a core reset: guess n starts its count at its own crossing
   logic [LABEL_GUESSES-1:0][7:0] guess_label;
@@ -305,6 +306,16 @@
     if (hi < lo) hi = lo;
   endfunction
 
+  // l1_mask for a trigger in cycle k, or -1 while a write that changes it is in flight
+  function automatic int mask_in_force(int k);
+    int lo;
+    int hi;
+    version_band(k, k, 0, lo, hi);
+    for (int v = lo + 1; v <= hi; v++)
+      if (versions[v].regs.l1_mask != versions[lo].regs.l1_mask) return -1;
+    return int'(versions[lo].regs.l1_mask);
+  endfunction
+
   function automatic int reset_version(int f);
     for (int v = versions.size() - 1; v >= 0; v--)
       if (versions[v].q == f && versions[v].a == f) return v;
@@ -474,7 +485,10 @@
     int slot = k % 16;
     bit phase0 = (k % 2 == 0);
     logic [3:0] code;
+    logic [3:0] code_seen;
     bit cmd_valid;
+    bit scheduled = 0;
+    int mask;
     trigger_t trig;
     command_state_t state;
     int zt;
@@ -559,6 +573,7 @@
     if (commands.size() > 0 && commands[0].cycle == k) begin
       cmd_valid = 1;
       code = commands[0].code;
+      scheduled = 1;
       void'(commands.pop_front());
     end else if (chance(trig_percent)) begin
       cmd_valid = 1;
@@ -568,6 +583,16 @@
       code = 4'(pick(0, 15));
     end
     if (rst_core_n && k >= cmd_hold_from && k < cmd_hold_until) cmd_valid = 0;
+
+    // Either outcome is allowed while a write of l1_mask is in flight, so no trigger is
+    // presented then. A scheduled one is a fault of the test.
+    mask = mask_in_force(k);
+    if (mask < 0 && cmd_valid && code[CMD_TRIGGER]) begin
+      if (scheduled) fail($sformatf("cycle %0d: trigger scheduled while a write of l1_mask is in flight", k));
+      code[CMD_TRIGGER] = 1'b0;
+    end
+    code_seen = masked_code(code, mask > 0);
+    if (rst_core_n && cmd_valid && code != code_seen) masked_trigs.push_back(k);
     fcmd_valid = cmd_valid;
     fcmd_code = cmd_valid ? code : 4'(pick(0, 15));
     if (!cmd_valid) fcmd_code[0] = chance(50);
@@ -578,15 +603,15 @@
         if (guess_start[g] == k) guess_live[g] = 1'b1;
         state.label = guess_label[g];
         state.next_number = next_number;
-        state = apply_commands(state, phase0 && k >= guess_start[g], cmd_valid, code, trig);
+        state = apply_commands(state, phase0 && k >= guess_start[g], cmd_valid, code_seen, trig);
         if (k >= guess_start[g]) guess_label[g] = state.label;
       end
       state.label = guess_label[0];
       state.next_number = next_number;
-      state = apply_commands(state, 1'b0, cmd_valid, code, trig);
+      state = apply_commands(state, 1'b0, cmd_valid, code_seen, trig);
       next_number = state.next_number;
       if (trig.trigger) add_trigger(k, trig.number);
-      if (!phase0 && cmd_valid && code[CMD_BC0] && !code[CMD_TRIGGER] && trigs.size() > 0 &&
+      if (!phase0 && cmd_valid && code_seen[CMD_BC0] && !code_seen[CMD_TRIGGER] && trigs.size() > 0 &&
           trigs[trigs.size() - 1].cycle == k - 1)
         trigs[trigs.size() - 1].alt_zero = 1'b1;
     end
@@ -1846,6 +1871,196 @@
     drain();
   endtask
 
+  // ---------------------------------------------------------------- trigger mask
+
+  // a CTRL write with a trigger just before reg_req rises and one just after the host sees reg_ack
+  task automatic ctrl_write_edges(logic [15:0] value, output int before_req, output int after_ack);
+    int ver = -1;
+    @(reg_tick);
+    before_req = cyc + 3;
+    after_ack = INF;
+    schedule_command(before_req, 4'b0001);
+    fork
+      reg_write_task(ADDR_CTRL, value);
+      begin
+        @(host_ack_seen);
+        ver = host_ver;
+        after_ack = cyc + 1;
+        schedule_command(after_ack, 4'b0001);
+      end
+    join
+    if (ver < 0 || !(before_req < versions[ver].q) || !(after_ack > versions[ver].a))
+      fail($sformatf("mask test: CTRL write %04h, triggers in cycles %0d and %0d are not outside its window",
+                     value, before_req, after_ack));
+  endtask
+
+  function automatic int trigger_index(int cycle);
+    foreach (trigs[i])
+      if (trigs[i].cycle == cycle) return i;
+    return -1;
+  endfunction
+
+  task automatic expect_taken(int cycle, string what);
+    int i = trigger_index(cycle);
+    if (i < 0) fail($sformatf("mask test: %s (cycle %0d) was not presented as a trigger", what, cycle));
+    else if (trigs[i].status != T_SENT) fail($sformatf("mask test: %s (cycle %0d) gave no event", what, cycle));
+  endtask
+
+  task automatic expect_masked(int cycle, string what);
+    foreach (masked_trigs[i])
+      if (masked_trigs[i] == cycle) return;
+    fail($sformatf("mask test: %s (cycle %0d) was not presented as a masked trigger", what, cycle));
+  endtask
+
+  // l1_valid stays 0 for the given number of cycles
+  task automatic wait_l1_quiet(int quiet);
+    int idle = 0;
+    int waited = 0;
+    while (idle < quiet) begin
+      @(core_tick);
+      idle = l1_valid ? 0 : idle + 1;
+      waited++;
+      if (waited > 3000) begin
+        fail("mask test: the L1 readout did not go idle");
+        return;
+      end
+    end
+  endtask
+
+  task automatic test_mask();
+    int before_set;
+    int after_set;
+    int before_clear;
+    int after_clear;
+    int busy[2];
+    int bc0_cycle;
+    int ec0_cycle;
+    int through;
+    int masked_at_set;
+    int first_masked;
+    int ver;
+    int c;
+    start_run(0);
+
+    // reset value, field width, both bits written apart
+    reg_read_task(ADDR_CTRL);
+    reg_write_task(ADDR_L1_LATENCY, 16'd10);
+    hits_on = 1;
+    bg_percent = 30;
+    track_count = 1;
+    stall_percent = 10;
+    wait_traffic_restart();
+    wait_cycles(40);
+    ctrl_write_edges(16'hFFFF, before_set, after_set);
+    reg_read_task(ADDR_CTRL);
+    trig_percent = 4;
+    wait_cycles(60);
+    reg_read_task(ADDR_EVENT_NUM);
+    reg_write_task(ADDR_CTRL, 16'h0002);
+    reg_read_task(ADDR_CTRL);
+    reg_write_task(ADDR_CTRL, 16'hFFFD);
+    reg_read_task(ADDR_CTRL);
+    wait_cycles(60);
+
+    // mask set while two events are read out, the next trigger discarded
+    trig_percent = 0;
+    stall_percent = 85;
+    wait_l1_quiet(40);
+    c = cyc + 4;
+    busy[0] = c;
+    busy[1] = c + 1;
+    schedule_command(c, 4'b0001);
+    schedule_command(c + 1, 4'b0001);
+    schedule_command(c + 2, 4'b0001);
+    wait_cycles(8);
+    reg_write_task(ADDR_CTRL, 16'h0003);
+    ver = versions.size() - 1;
+    masked_at_set = versions[ver].a;
+
+    // masked triggers in traffic, with BC0 and with EC0
+    first_masked = masked_trigs.size();
+    trig_percent = 30;
+    wait_cycles(20);
+    bc0_cycle = cyc + 2 + (cyc % 2);
+    schedule_command(bc0_cycle, 4'b0011);
+    ec0_cycle = bc0_cycle + 15;
+    schedule_command(ec0_cycle, 4'b0101);
+    wait_cycles(30);
+    reg_read_task(ADDR_CROSSING);
+    reg_read_task(ADDR_EVENT_NUM);
+    reg_read_task(ADDR_L1_DROPPED);
+    if (masked_trigs.size() - first_masked < 5)
+      fail($sformatf("mask test: only %0d triggers masked with the readout held", masked_trigs.size() - first_masked));
+    expect_masked(bc0_cycle, "trigger with BC0");
+    expect_masked(ec0_cycle, "trigger with EC0");
+
+    // while masked: the readout drains, new latency, L1_DROPPED cleared
+    stall_percent = 20;
+    wait_l1_quiet(40);
+    foreach (busy[i])
+      expect_taken(busy[i], "trigger accepted before the mask");
+    c = trigger_index(busy[1]);
+    if (c < 0 || trigs[c].status != T_SENT || trigs[c].last <= masked_at_set)
+      fail("mask test: the readout was idle when the mask was set");
+    reg_write_task(ADDR_L1_LATENCY, 16'd30);
+    reg_write_task(ADDR_L1_DROPPED, 16'h0000);
+    reg_read_task(ADDR_L1_DROPPED);
+    reg_read_task(ADDR_EVENT_NUM);
+
+    // mask cleared: the old value before reg_req rises, the new one and new latency after reg_ack
+    trig_percent = 0;
+    ctrl_write_edges(16'h0001, before_clear, after_clear);
+    trig_percent = 3;
+    wait_cycles(150);
+    reg_read_task(ADDR_CTRL);
+    reg_read_task(ADDR_EVENT_NUM);
+
+    // core reset with the mask set clears it, and the next trigger is taken
+    reg_write_task(ADDR_CTRL, 16'h0003);
+    wait_cycles(40);
+    trig_percent = 0;
+    core_reset(20, 0);
+    through = last_core_reset_end + 80;
+    schedule_command(through, 4'b0001);
+    reg_read_task(ADDR_CTRL);
+    wait_cycles(100);
+    reg_read_task(ADDR_EVENT_NUM);
+
+    // core reset with the mask set, then a CTRL write in the first clk_reg cycle after it
+    reg_write_task(ADDR_CTRL, 16'h0003);
+    core_reset(25, 1);
+    @(posedge clk_reg);
+    reg_write_task(ADDR_CTRL, 16'h0003);
+    reg_read_task(ADDR_CTRL);
+    trig_percent = 5;
+    wait_cycles(120);
+    reg_read_task(ADDR_EVENT_NUM);
+
+    // register-port reset alone keeps the mask, then a write in its first cycle clears it
+    trig_percent = 0;
+    reg_reset(3);
+    reg_read_task(ADDR_CTRL);
+    trig_percent = 5;
+    wait_cycles(120);
+    reg_read_task(ADDR_EVENT_NUM);
+    reg_read_task(ADDR_L1_DROPPED);
+    trig_percent = 0;
+    reg_reset(2);
+    reg_write_task(ADDR_CTRL, 16'h0001);
+    reg_read_task(ADDR_CTRL);
+    trig_percent = 5;
+    wait_cycles(150);
+    read_all();
+    drain();
+
+    expect_taken(before_set, "trigger before reg_req of the mask write");
+    expect_masked(after_set, "trigger after reg_ack of the mask write");
+    expect_masked(before_clear, "trigger before reg_req of the clearing write");
+    expect_taken(after_clear, "trigger after reg_ack of the clearing write");
+    expect_taken(through, "first trigger after a core reset");
+    $display("mask: %0d triggers masked, %0d events", masked_trigs.size(), events_seen);
+  endtask
+
   // ---------------------------------------------------------------- main
 
   initial begin
@@ -1868,6 +2083,7 @@
       "windows": test_windows();
       "duplicate": test_duplicate();
       "random": test_random();
+      "mask": test_mask();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finished = 1;
