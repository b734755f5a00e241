--- a/rtl/top_ctrl.sv
+++ b/rtl/top_ctrl.sv
@@ -21,6 +21,7 @@
   input  logic [TIME_W-1:0] time_win,
   input  logic [TOT_W-1:0]  tot_win,
   input  logic              enable,
+  input  logic              l1_mask,
 
   output logic [CTRL_W-1:0] ctrl,
 
@@ -118,7 +119,8 @@
   logic ec0;
   logic label_step;
 
-  assign trigger = station_valid & station_code[0];
+  // a masked trigger takes no event; BC0 and EC0 still act
+  assign trigger = station_valid & station_code[0] & ~l1_mask;
   assign bc0 = station_valid & station_code[1];
   assign ec0 = station_valid & station_code[2];
 
--- a/rtl/top_reg_file.sv
+++ b/rtl/top_reg_file.sv
@@ -27,6 +27,7 @@
 
   // settings
   output logic                  enable,
+  output logic                  l1_mask,
   output logic [BEND_W-1:0]     bend_lo,
   output logic [BEND_W-1:0]     bend_hi,
   output logic [TIME_W-1:0]     time_win,
@@ -97,13 +98,17 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b1;
+      l1_mask <= 1'b0;
       bend_lo <= 5'h1C;
       bend_hi <= 5'h04;
       time_win <= 4'h2;
       tot_win <= 4'h3;
     end else if (write_access) begin
       case (request_addr)
-        ADDR_CTRL: enable <= request_wdata[0];
+        ADDR_CTRL: begin
+          enable <= request_wdata[0];
+          l1_mask <= request_wdata[1];
+        end
         ADDR_BEND_LO: bend_lo <= request_wdata[BEND_W-1:0];
         ADDR_BEND_HI: bend_hi <= request_wdata[BEND_W-1:0];
         ADDR_TIME_WIN: time_win <= request_wdata[TIME_W-1:0];
@@ -154,7 +159,7 @@
   always_comb begin
     case (request_addr)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_CTRL: read_value = 16'(enable);
+      ADDR_CTRL: read_value = 16'({l1_mask, enable});
       ADDR_BEND_LO: read_value = 16'(bend_lo);
       ADDR_BEND_HI: read_value = 16'(bend_hi);
       ADDR_TIME_WIN: read_value = 16'(time_win);
--- a/rtl/weymouth.sv
+++ b/rtl/weymouth.sv
@@ -126,6 +126,7 @@
   logic [7:0]        crossing_label;
   logic [7:0]        event_number;
   logic              enable;
+  logic              l1_mask;
   logic [BEND_W-1:0] bend_lo;
   logic [BEND_W-1:0] bend_hi;
   logic [TIME_W-1:0] time_win;
@@ -148,6 +149,7 @@
     .crossing_label (crossing_label),
     .event_number   (event_number),
     .enable         (enable),
+    .l1_mask        (l1_mask),
     .bend_lo        (bend_lo),
     .bend_hi        (bend_hi),
     .time_win       (time_win),
@@ -177,6 +179,7 @@
     .time_win       (time_win),
     .tot_win        (tot_win),
     .enable         (enable),
+    .l1_mask        (l1_mask),
     .ctrl           (ctrl),
     .cycle_known    (cycle_known),
     .cycle_phase0   (cycle_phase0),
