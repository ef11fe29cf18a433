--- a/rtl/dfs_pkg.sv
+++ b/rtl/dfs_pkg.sv
@@ -39,7 +39,7 @@
   parameter logic [15:0] ADDRESS_PERF_TAKEN = 16'h001A;
   parameter logic [15:0] ADDRESS_CONFIRM_COUNT_2 = 16'h001B;
 
-  parameter logic [31:0] BLOCK_ID = 32'h0DF5_0002;
+  parameter logic [31:0] BLOCK_ID = 32'h0DF5_0003;
 
   // Reset values of the settings
   parameter logic [31:0] RESET_DETECT = 32'h0210_F4A0;
--- a/rtl/window_confirmer.sv
+++ b/rtl/window_confirmer.sv
@@ -3,7 +3,7 @@
 // channel rises on every 0-to-1 change; an event fires when it reaches the
 // threshold. Ahead of the next epoch, a clear walks all four banks in the
 // cycles that hops leave free and takes the next epoch's bits out, lowering
-// the count as it goes. A second count does the same for a second channel
+// the count as it goes, never below 0. A second count does the same for a second channel
 // range, and either count reaching the threshold fires the event. A register
 // read takes what is left, and wins over the clear after a long wait.
 module window_confirmer
@@ -517,10 +517,15 @@
   logic count_clock;
   logic reached;
 
+  logic count_floor;
+
   assign decrements = 3'(count_decrement[0]) + 3'(count_decrement[1])
                     + 3'(count_decrement[2]) + 3'(count_decrement[3]);
   assign count_enable = hop_increment | (|count_decrement) | start;
 
+  // A fall below 0 leaves the count at 0
+  assign count_floor = {1'b0, count} + 18'(hop_increment) < 18'(decrements);
+
   // A hop's rise counts ahead of falls in the same cycle
   assign reached = hop_increment & (count + 17'd1 == threshold);
 
@@ -533,7 +538,7 @@
   );
 
   always_ff @(posedge count_clock) begin
-    if (reset | start) begin
+    if (reset | start | count_floor) begin
       count <= '0;
     end else begin
       count <= count + 17'(hop_increment) - 17'(decrements);
@@ -554,9 +559,12 @@
   logic count_2_clock;
   logic reached_2;
 
+  logic count_2_floor;
+
   assign decrements_2 = 3'(count_decrement_2[0]) + 3'(count_decrement_2[1])
                       + 3'(count_decrement_2[2]) + 3'(count_decrement_2[3]);
   assign count_2_enable = hop_increment_2 | (|count_decrement_2) | start;
+  assign count_2_floor = {1'b0, count_2} + 18'(hop_increment_2) < 18'(decrements_2);
   assign reached_2 = hop_increment_2 & (count_2 + 17'd1 == threshold);
 
   clock_gate u_count_2_gate (
@@ -568,7 +576,7 @@
   );
 
   always_ff @(posedge count_2_clock) begin
-    if (reset | start) begin
+    if (reset | start | count_2_floor) begin
       count_2 <= '0;
     end else begin
       count_2 <= count_2 + 17'(hop_increment_2) - 17'(decrements_2);
