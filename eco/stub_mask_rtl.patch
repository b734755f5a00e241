--- a/rtl/top_concentrator.sv
+++ b/rtl/top_concentrator.sv
@@ -11,6 +11,8 @@
   // bus r on entries 2r and 2r+1
   input  logic [7:0]                  in_valid,
   input  logic [8*RSTUB_W-1:0]        in_data,
+  // 1 keeps bus r's stubs out of the sort: they take no rank
+  input  logic [3:0]                  stub_mask,
 
   input  logic                        cycle_known,
   input  logic                        cycle_phase0,
@@ -20,6 +22,11 @@
   output logic [OUT_LANES*STUB_W-1:0] stub_data
 );
 
+  // a masked bus's entries count as invalid, judged in the cycle in which they enter
+  logic [7:0] kept_valid;
+
+  assign kept_valid = in_valid & ~{{2{stub_mask[3]}}, {2{stub_mask[2]}}, {2{stub_mask[1]}}, {2{stub_mask[0]}}};
+
   // input register and sort, one half a cycle
   logic [7:0]           sorted_valid;
   logic [8*2-1:0]       sorted_region;
@@ -28,7 +35,7 @@
   top_sort u_sort (
     .clk        (clk),
     .rst_n      (rst_n),
-    .in_valid   (in_valid),
+    .in_valid   (kept_valid),
     .in_data    (in_data),
     .out_valid  (sorted_valid),
     .out_region (sorted_region),
--- a/rtl/top_reg_file.sv
+++ b/rtl/top_reg_file.sv
@@ -28,6 +28,7 @@
   // settings
   output logic                  enable,
   output logic                  l1_mask,
+  output logic [3:0]            stub_mask,
   output logic [BEND_W-1:0]     bend_lo,
   output logic [BEND_W-1:0]     bend_hi,
   output logic [TIME_W-1:0]     time_win,
@@ -99,6 +100,7 @@
     if (!rst_n) begin
       enable <= 1'b1;
       l1_mask <= 1'b0;
+      stub_mask <= '0;
       bend_lo <= 5'h1C;
       bend_hi <= 5'h04;
       time_win <= 4'h2;
@@ -108,6 +110,7 @@
         ADDR_CTRL: begin
           enable <= request_wdata[0];
           l1_mask <= request_wdata[1];
+          stub_mask <= request_wdata[5:2];
         end
         ADDR_BEND_LO: bend_lo <= request_wdata[BEND_W-1:0];
         ADDR_BEND_HI: bend_hi <= request_wdata[BEND_W-1:0];
@@ -159,7 +162,7 @@
   always_comb begin
     case (request_addr)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_CTRL: read_value = 16'({l1_mask, enable});
+      ADDR_CTRL: read_value = 16'({stub_mask, l1_mask, enable});
       ADDR_BEND_LO: read_value = 16'(bend_lo);
       ADDR_BEND_HI: read_value = 16'(bend_hi);
       ADDR_TIME_WIN: read_value = 16'(time_win);
--- a/rtl/weymouth.sv
+++ b/rtl/weymouth.sv
@@ -127,6 +127,7 @@
   logic [7:0]        event_number;
   logic              enable;
   logic              l1_mask;
+  logic [3:0]        stub_mask;
   logic [BEND_W-1:0] bend_lo;
   logic [BEND_W-1:0] bend_hi;
   logic [TIME_W-1:0] time_win;
@@ -150,6 +151,7 @@
     .event_number   (event_number),
     .enable         (enable),
     .l1_mask        (l1_mask),
+    .stub_mask      (stub_mask),
     .bend_lo        (bend_lo),
     .bend_hi        (bend_hi),
     .time_win       (time_win),
@@ -434,6 +436,7 @@
     .rst_n        (core_rst_n),
     .in_valid     ({station_valid[3], station_valid[2], station_valid[1], station_valid[0]}),
     .in_data      ({station_data[3], station_data[2], station_data[1], station_data[0]}),
+    .stub_mask    (stub_mask),
     .cycle_known  (cycle_known),
     .cycle_phase0 (cycle_phase0),
     .stub_valid   (stub_valid),
