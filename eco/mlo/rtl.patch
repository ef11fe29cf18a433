diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -39,8 +39,10 @@
   input  logic [31:0] hop_total,
   input  logic [31:0] dropped_bursts,
   input  logic [16:0] confirm_count,
+  input  logic [16:0] confirm_count_2,
   input  logic [31:0] confirmations,
   input  logic confirm_event,
+  input  logic confirm_event_2,
 
   // Coefficient window
   output logic coef_window_req,
@@ -105,6 +107,7 @@
   logic match_write;
   logic confirm_write;
   logic channel_write;
+  logic channel_2_write;
   logic threshold_write;
   logic hold_write;
   logic memory_write;
@@ -120,6 +123,7 @@
                         | (access_address == ADDRESS_MATCH)
                         | (access_address == ADDRESS_CONFIRM)
                         | (access_address == ADDRESS_CHANNEL)
+                        | (access_address == ADDRESS_CHANNEL_2)
                         | (access_address == ADDRESS_CONFIRM_THRESHOLD);
 
   assign detect_write = write_access & ~run & (access_address == ADDRESS_DETECT);
@@ -127,6 +131,7 @@
   assign match_write = write_access & ~run & (access_address == ADDRESS_MATCH);
   assign confirm_write = write_access & ~run & (access_address == ADDRESS_CONFIRM);
   assign channel_write = write_access & ~run & (access_address == ADDRESS_CHANNEL);
+  assign channel_2_write = write_access & ~run & (access_address == ADDRESS_CHANNEL_2);
   assign threshold_write = write_access & ~run & (access_address == ADDRESS_CONFIRM_THRESHOLD);
 
   // Half 0 of a 64-bit word is held; half 1 writes the word
@@ -149,6 +154,7 @@
 
   // Status
   logic confirmed;
+  logic confirmed_2;
   logic config_error;
   logic log_overflowed;
   logic [31:0] status_word;
@@ -156,16 +162,18 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       confirmed <= 1'b0;
+      confirmed_2 <= 1'b0;
       config_error <= 1'b0;
       log_overflowed <= 1'b0;
     end else begin
       confirmed <= confirm_event | (confirmed & ~(status_write & access_wdata[0]));
+      confirmed_2 <= confirm_event_2 | (confirmed_2 & ~(status_write & access_wdata[4]));
       config_error <= refused_write | (config_error & ~(status_write & access_wdata[1]));
       log_overflowed <= log_overflow_event | (log_overflowed & ~(status_write & access_wdata[3]));
     end
   end
 
-  assign status_word = {28'd0, log_overflowed, sweep_busy, config_error, confirmed};
+  assign status_word = {27'd0, confirmed_2, log_overflowed, sweep_busy, config_error, confirmed};
 
   // Settings, each clocked only when written
   logic detect_clock;
@@ -173,6 +181,7 @@
   logic match_clock;
   logic confirm_clock;
   logic channel_clock;
+  logic channel_2_clock;
   logic threshold_clock;
   logic [31:0] detect;
   logic [16:0] burst;
@@ -180,6 +189,8 @@
   logic [21:0] confirm;
   logic [9:0] channel_low;
   logic [9:0] channel_high;
+  logic [9:0] channel_low_2;
+  logic [9:0] channel_high_2;
   logic [16:0] confirm_threshold;
 
   clock_gate u_detect_gate (
@@ -222,6 +233,14 @@
     .gated_clk(channel_clock)
   );
 
+  clock_gate u_channel_2_gate (
+    .clk(clk),
+    .enable(channel_2_write),
+    .reset(reset),
+    .test_enable(test_enable),
+    .gated_clk(channel_2_clock)
+  );
+
   clock_gate u_threshold_gate (
     .clk(clk),
     .enable(threshold_write),
@@ -272,6 +291,16 @@
     end
   end
 
+  always_ff @(posedge channel_2_clock) begin
+    if (reset) begin
+      channel_low_2 <= RESET_CHANNEL_2[9:0];
+      channel_high_2 <= RESET_CHANNEL_2[25:16];
+    end else begin
+      channel_low_2 <= access_wdata[9:0];
+      channel_high_2 <= access_wdata[25:16];
+    end
+  end
+
   always_ff @(posedge threshold_clock) begin
     if (reset) begin
       confirm_threshold <= RESET_CONFIRM_THRESHOLD[16:0];
@@ -296,6 +325,8 @@
   assign settings.epoch_frames = confirm[15:0];
   assign settings.channel_high = channel_high;
   assign settings.channel_low = channel_low;
+  assign settings.channel_high_2 = channel_high_2;
+  assign settings.channel_low_2 = channel_low_2;
   assign settings.confirm_threshold = confirm_threshold;
 
   // Performance copies, both taken at the same edge
@@ -357,6 +388,7 @@
       ADDRESS_CHANNEL[4:0]: register_mux = {6'd0, channel_high, 6'd0, channel_low};
       ADDRESS_CONFIRM_THRESHOLD[4:0]: register_mux = {15'd0, confirm_threshold};
       ADDRESS_SLOTS[4:0]: register_mux = 32'(SLOT_COUNT);
+      ADDRESS_CHANNEL_2[4:0]: register_mux = {6'd0, channel_high_2, 6'd0, channel_low_2};
       ADDRESS_FRAME[4:0]: register_mux = {16'd0, frame_index};
       ADDRESS_GAP_COUNT[4:0]: register_mux = gap_count;
       ADDRESS_LOG_POINTERS[4:0]: register_mux = {5'd0, log_read_pointer, 5'd0, log_write_pointer};
@@ -367,6 +399,7 @@
       ADDRESS_CONFIRMATIONS[4:0]: register_mux = confirmations;
       ADDRESS_PERF_BUSY[4:0]: register_mux = perf_busy;
       ADDRESS_PERF_TAKEN[4:0]: register_mux = perf_taken;
+      ADDRESS_CONFIRM_COUNT_2[4:0]: register_mux = {15'd0, confirm_count_2};
       default: register_mux = 32'd0;
     endcase
   end
diff -ruN a/rtl/dfs.sv b/rtl/dfs.sv
--- a/rtl/dfs.sv
+++ b/rtl/dfs.sv
@@ -150,8 +150,10 @@
   logic [31:0] hop_total;
   logic [31:0] dropped_bursts;
   logic [16:0] confirm_count;
+  logic [16:0] confirm_count_2;
   logic [31:0] confirmations;
   logic confirm_event;
+  logic confirm_event_2;
 
   // Memory windows
   logic coef_window_req;
@@ -206,8 +208,10 @@
     .hop_total(hop_total),
     .dropped_bursts(dropped_bursts),
     .confirm_count(confirm_count),
+    .confirm_count_2(confirm_count_2),
     .confirmations(confirmations),
     .confirm_event(confirm_event),
+    .confirm_event_2(confirm_event_2),
     .coef_window_req(coef_window_req),
     .coef_window_write(coef_window_write),
     .coef_window_address(coef_window_address),
@@ -362,7 +366,9 @@
     .hop_valid(hop_valid),
     .hop_bin(hop_bin),
     .confirm_event(confirm_event),
+    .confirm_event_2(confirm_event_2),
     .count(confirm_count),
+    .count_2(confirm_count_2),
     .confirmations(confirmations),
     .history_window_req(history_window_req),
     .history_window_bin(history_window_bin),
@@ -380,7 +386,7 @@
     .reset(core_reset),
     .burst_valid(burst_valid),
     .burst_report(burst_report),
-    .confirm_event(confirm_event),
+    .confirm_event(confirm_event | confirm_event_2),
     .m_axis_tdata(report_tdata),
     .m_axis_tvalid(report_tvalid),
     .radar_confirmed(report_confirmed)
diff -ruN a/rtl/dfs_pkg.sv b/rtl/dfs_pkg.sv
--- a/rtl/dfs_pkg.sv
+++ b/rtl/dfs_pkg.sv
@@ -25,6 +25,7 @@
   parameter logic [15:0] ADDRESS_CHANNEL = 16'h0007;
   parameter logic [15:0] ADDRESS_CONFIRM_THRESHOLD = 16'h0008;
   parameter logic [15:0] ADDRESS_SLOTS = 16'h0009;
+  parameter logic [15:0] ADDRESS_CHANNEL_2 = 16'h000A;
   parameter logic [15:0] ADDRESS_FRAME = 16'h0010;
   parameter logic [15:0] ADDRESS_GAP_COUNT = 16'h0011;
   parameter logic [15:0] ADDRESS_LOG_POINTERS = 16'h0012;
@@ -36,8 +37,9 @@
   parameter logic [15:0] ADDRESS_PERF_CAPTURE = 16'h0018;
   parameter logic [15:0] ADDRESS_PERF_BUSY = 16'h0019;
   parameter logic [15:0] ADDRESS_PERF_TAKEN = 16'h001A;
+  parameter logic [15:0] ADDRESS_CONFIRM_COUNT_2 = 16'h001B;
 
-  parameter logic [31:0] BLOCK_ID = 32'h0DF5_0001;
+  parameter logic [31:0] BLOCK_ID = 32'h0DF5_0002;
 
   // Reset values of the settings
   parameter logic [31:0] RESET_DETECT = 32'h0210_F4A0;
@@ -45,6 +47,7 @@
   parameter logic [31:0] RESET_MATCH = 32'h1042_0408;
   parameter logic [31:0] RESET_CONFIRM = 32'h0003_02C0;
   parameter logic [31:0] RESET_CHANNEL = 32'h03FF_0000;
+  parameter logic [31:0] RESET_CHANNEL_2 = 32'h0000_03FF;
   parameter logic [31:0] RESET_CONFIRM_THRESHOLD = 32'h0000_0014;
 
   // Settings, as the registers hold them
@@ -65,6 +68,8 @@
     logic [15:0] epoch_frames;
     logic [9:0] channel_high;
     logic [9:0] channel_low;
+    logic [9:0] channel_high_2;
+    logic [9:0] channel_low_2;
     logic [16:0] confirm_threshold;
   } settings_t;
 
diff -ruN a/rtl/window_confirmer.sv b/rtl/window_confirmer.sv
--- a/rtl/window_confirmer.sv
+++ b/rtl/window_confirmer.sv
@@ -3,8 +3,9 @@
 // channel rises on every 0-to-1 change; an event fires when it reaches the
 // threshold. Ahead of the next epoch, a clear walks all four banks in the
 // cycles that hops leave free and takes the next epoch's bits out, lowering
-// the count as it goes. A register read takes what is left, and wins over
-// the clear after a long wait.
+// the count as it goes. A second count does the same for a second channel
+// range, and either count reaching the threshold fires the event. A register
+// read takes what is left, and wins over the clear after a long wait.
 module window_confirmer
   import dfs_pkg::*;
 (
@@ -25,7 +26,9 @@
 
   // Count and events
   output logic confirm_event,
+  output logic confirm_event_2,
   output logic [16:0] count,
+  output logic [16:0] count_2,
   output logic [31:0] confirmations,
 
   // Register window
@@ -124,7 +127,9 @@
   logic [9:0] hop_target;
   logic [5:0] hop_epoch;
   logic hop_in_channel;
+  logic hop_in_channel_2;
   logic hop_increment;
+  logic hop_increment_2;
   logic [1:0] hop_bank;
   logic [7:0] hop_address;
 
@@ -146,6 +151,7 @@
     if (hop_stage[0]) begin
       hop_epoch <= epoch;
       hop_in_channel <= (hop_target >= channel_low) & (hop_target <= channel_high);
+      hop_in_channel_2 <= (hop_target >= settings.channel_low_2) & (hop_target <= settings.channel_high_2);
     end
   end
 
@@ -176,7 +182,9 @@
   logic [BANKS-1:0][7:0] clear_pointer;
   logic [BANKS-1:0] clear_pending;
   logic [BANKS-1:0] clear_decrement;
+  logic [BANKS-1:0] clear_decrement_2;
   logic [BANKS-1:0] count_decrement;
+  logic [BANKS-1:0] count_decrement_2;
 
   // Bit masks
   logic [63:0] hop_mask;
@@ -202,6 +210,7 @@
   logic [BANKS-1:0] clear_read;
   logic [BANKS-1:0] clear_old_bit;
   logic [BANKS-1:0] clear_in_channel;
+  logic [BANKS-1:0] clear_in_channel_2;
   logic [BANKS-1:0] window_read;
   logic [BANKS-1:0] window_done;
 
@@ -233,6 +242,7 @@
       clear_bin = {clear_pointer[b], 2'(b)};
       clear_old_bit[b] = |(read_word[b] & clear_mask);
       clear_in_channel[b] = (clear_bin >= channel_low) & (clear_bin <= channel_high);
+      clear_in_channel_2[b] = (clear_bin >= settings.channel_low_2) & (clear_bin <= settings.channel_high_2);
 
       next_enable[b] = 1'b1;
       next_write[b] = 1'b0;
@@ -422,6 +432,7 @@
     for (int b = 0; b < BANKS; b++) begin
       if (clear_modify[b]) begin
         clear_decrement[b] <= clear_old_bit[b] & clear_in_channel[b];
+        clear_decrement_2[b] <= clear_old_bit[b] & clear_in_channel_2[b];
       end
     end
   end
@@ -431,9 +442,12 @@
     for (int b = 0; b < BANKS; b++) begin
       if (reset | start) begin
         count_decrement[b] <= 1'b0;
+        count_decrement_2[b] <= 1'b0;
       end else begin
         count_decrement[b] <= clear_write[b]
                             & (clear_modify[b] ? clear_old_bit[b] & clear_in_channel[b] : clear_decrement[b]);
+        count_decrement_2[b] <= clear_write[b]
+                              & (clear_modify[b] ? clear_old_bit[b] & clear_in_channel_2[b] : clear_decrement_2[b]);
       end
     end
   end
@@ -441,8 +455,10 @@
   always_ff @(posedge clk) begin
     if (reset | start) begin
       hop_increment <= 1'b0;
+      hop_increment_2 <= 1'b0;
     end else begin
       hop_increment <= hop_stage[3] & hop_in_channel & ~hop_old_bit;
+      hop_increment_2 <= hop_stage[3] & hop_in_channel_2 & ~hop_old_bit;
     end
   end
 
@@ -532,12 +548,47 @@
     end
   end
 
-  // Confirmations
+  // Second count, on the second range
+  logic [2:0] decrements_2;
+  logic count_2_enable;
+  logic count_2_clock;
+  logic reached_2;
+
+  assign decrements_2 = 3'(count_decrement_2[0]) + 3'(count_decrement_2[1])
+                      + 3'(count_decrement_2[2]) + 3'(count_decrement_2[3]);
+  assign count_2_enable = hop_increment_2 | (|count_decrement_2) | start;
+  assign reached_2 = hop_increment_2 & (count_2 + 17'd1 == threshold);
+
+  clock_gate u_count_2_gate (
+    .clk(clk),
+    .enable(count_2_enable),
+    .reset(reset),
+    .test_enable(test_enable),
+    .gated_clk(count_2_clock)
+  );
+
+  always_ff @(posedge count_2_clock) begin
+    if (reset | start) begin
+      count_2 <= '0;
+    end else begin
+      count_2 <= count_2 + 17'(hop_increment_2) - 17'(decrements_2);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset | start) begin
+      confirm_event_2 <= 1'b0;
+    end else begin
+      confirm_event_2 <= reached_2;
+    end
+  end
+
+  // Confirmations, one for each event of either count
   logic confirmations_clock;
 
   clock_gate u_confirmations_gate (
     .clk(clk),
-    .enable(confirm_event | start),
+    .enable(confirm_event | confirm_event_2 | start),
     .reset(reset),
     .test_enable(test_enable),
     .gated_clk(confirmations_clock)
