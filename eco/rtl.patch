diff -ruN a/rtl/dbs_bank.sv b/rtl/dbs_bank.sv
--- a/rtl/dbs_bank.sv	2026-12-22 18:08:03.556774072 +0000
+++ b/rtl/dbs_bank.sv	2026-12-22 23:50:47.116566749 +0000
@@ -4,7 +4,8 @@
 // cycle before skips the read and adds into the merge register directly. The
 // merge register moves to the write buffer whenever no update merges into it,
 // and the write buffer is the SRAM input register, so its write reaches the
-// array ahead of any later read.
+// array ahead of any later read. Increments are clamped to the ceiling, when
+// it is not 0, as they enter the read stage.
 module dbs_bank
   import dbs_pkg::*;
 #(
@@ -35,6 +36,9 @@
   input  logic [15:0] next_x,
   input  logic [15:0] next_y,
 
+  // increment ceiling, 0 for none
+  input  logic [15:0] ceiling,
+
   // status
   output logic        idle,
   output logic        ready,
@@ -54,6 +58,7 @@
   logic [8:0]  read_addr;
   logic [1:0]  read_cell;
   logic [15:0] read_increment;
+  logic [15:0] clamped_increment;
 
   // capture stage: read data is in the capture register
   logic        capture_valid;
@@ -193,8 +198,13 @@
   end
 
   // read stage fields
+  // The increment is clamped here, a stage ahead of its placement in the
+  // cell, so that neither the merge loop nor the addend register gains logic.
+  // The ceiling changes only between frames, when the pipeline is empty.
   logic read_clk;
 
+  assign clamped_increment = ceiling != 16'd0 && issued_increment > ceiling ? ceiling : issued_increment;
+
   dbs_clock_gate u_read_gate (
     .clk(clk),
     .enable(issued_valid),
@@ -205,7 +215,7 @@
   always_ff @(posedge read_clk) begin
     read_addr <= issued_addr;
     read_cell <= issued_cell;
-    read_increment <= issued_increment;
+    read_increment <= clamped_increment;
   end
 
   // capture stage fields, with the increment already placed in its cell
diff -ruN a/rtl/dbs_lane.sv b/rtl/dbs_lane.sv
--- a/rtl/dbs_lane.sv	2026-12-22 18:08:03.557263189 +0000
+++ b/rtl/dbs_lane.sv	2026-12-22 23:50:39.186962260 +0000
@@ -93,6 +93,7 @@
   logic signed [15:0] next_x;
   logic signed [15:0] next_y;
   logic        scroll_done;
+  logic [15:0] ceiling;
 
   logic unused_scan;
 
@@ -193,7 +194,8 @@
     .origin_x(origin_x),
     .origin_y(origin_y),
     .next_x(next_x),
-    .next_y(next_y)
+    .next_y(next_y),
+    .ceiling(ceiling)
   );
 
   // bin to update
@@ -247,6 +249,7 @@
     .next_x(next_x),
     .next_y(next_y),
     .scroll_done(scroll_done),
+    .ceiling(ceiling),
     .bank_idle(frm_bank_idle),
     .saturated(sts_flags[STS_SATURATED]),
     .ready(sts_flags[STS_GRID_READY])
diff -ruN a/rtl/dbs_lane_config.sv b/rtl/dbs_lane_config.sv
--- a/rtl/dbs_lane_config.sv	2026-12-22 18:08:03.557263189 +0000
+++ b/rtl/dbs_lane_config.sv	2026-12-22 23:50:39.185908199 +0000
@@ -38,7 +38,10 @@
   output logic signed [15:0] origin_x,
   output logic signed [15:0] origin_y,
   output logic signed [15:0] next_x,
-  output logic signed [15:0] next_y
+  output logic signed [15:0] next_y,
+
+  // increment ceiling
+  output logic [15:0] ceiling
 );
 
   logic        word_valid;
@@ -60,6 +63,7 @@
   logic write_threshold;
   logic write_length;
   logic write_next;
+  logic write_ceiling;
 
   logic speed_clk;
   logic heading_clk;
@@ -70,6 +74,7 @@
   logic length_clk;
   logic next_clk;
   logic origin_clk;
+  logic ceiling_clk;
 
   logic [7:0] cos_one;
   logic [7:0] cos_two;
@@ -125,6 +130,7 @@
   assign write_threshold = lane_payload && packet_type == CFG_LANE && payload_index == 2'd1;
   assign write_length = lane_payload && packet_type == CFG_LANE && payload_index == 2'd2;
   assign write_next = payload && packet_type == CFG_GRID && payload_index == 2'd1;
+  assign write_ceiling = payload && packet_type == CFG_GRID && payload_index == 2'd2;
 
   // frame motion
   dbs_clock_gate u_speed_gate (
@@ -292,7 +298,6 @@
   end
 
   // grid origin
-  // The second grid settings word is reserved and has no register.
   dbs_clock_gate u_next_gate (
     .clk(clk),
     .enable(write_next),
@@ -327,4 +332,20 @@
     end
   end
 
+  // increment ceiling
+  dbs_clock_gate u_ceiling_gate (
+    .clk(clk),
+    .enable(write_ceiling),
+    .scan_mode(scan_mode),
+    .gated_clk(ceiling_clk)
+  );
+
+  always_ff @(posedge ceiling_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ceiling <= '0;
+    end else begin
+      ceiling <= word_data[15:0];
+    end
+  end
+
 endmodule
diff -ruN a/rtl/dbs_lane_grid.sv b/rtl/dbs_lane_grid.sv
--- a/rtl/dbs_lane_grid.sv	2026-12-22 18:08:03.557263189 +0000
+++ b/rtl/dbs_lane_grid.sv	2026-12-22 23:50:39.187539219 +0000
@@ -27,6 +27,8 @@
   input  logic signed [15:0] next_y,
   output logic        scroll_done,
 
+  input  logic [15:0] ceiling,
+
   output logic        bank_idle,
   output logic        saturated,
   output logic        ready
@@ -101,6 +103,7 @@
     .origin_y(origin_y),
     .next_x(next_x),
     .next_y(next_y),
+    .ceiling(ceiling),
     .idle(idle[0]),
     .ready(bank_ready[0]),
     .saturated(bank_saturated[0])
@@ -125,6 +128,7 @@
     .origin_y(origin_y),
     .next_x(next_x),
     .next_y(next_y),
+    .ceiling(ceiling),
     .idle(idle[1]),
     .ready(bank_ready[1]),
     .saturated(bank_saturated[1])
