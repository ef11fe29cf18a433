diff -ruN a/tb/dfs_tb.sv b/tb/dfs_tb.sv
--- a/tb/dfs_tb.sv
+++ b/tb/dfs_tb.sv
@@ -9,6 +9,12 @@
   localparam real RESET_NS = 32.0;
   localparam int ACCESS_TIMEOUT = 20000;
 
+  // Release 1.1 of the dfs_mlo build: identifier and the second channel
+  localparam logic [31:0] EXPECTED_ID = 32'h0DF5_0002;
+  localparam logic [15:0] ADDRESS_CHANNEL_2 = 16'h000A;
+  localparam logic [15:0] ADDRESS_CONFIRM_COUNT_2 = 16'h001B;
+  localparam logic [31:0] RESET_CHANNEL_2 = 32'h0000_03FF;
+
   localparam logic [15:0] COEFFICIENT_WINDOW = 16'h1000;
   localparam logic [15:0] TWIDDLE_WINDOW = 16'h1800;
   localparam logic [15:0] STATE_WINDOW = 16'h2000;
@@ -19,33 +25,36 @@
   localparam logic [31:0] STATUS_CONFIG_ERROR = 32'h2;
   localparam logic [31:0] STATUS_SWEEP_BUSY = 32'h4;
   localparam logic [31:0] STATUS_LOG_OVERFLOWED = 32'h8;
-  localparam logic [31:0] STATUS_STICKY = 32'hB;
-  localparam logic [31:0] STICKY_BITS [3] = '{STATUS_CONFIRMED, STATUS_CONFIG_ERROR,
-                                              STATUS_LOG_OVERFLOWED};
+  localparam logic [31:0] STATUS_CONFIRMED_2 = 32'h10;
+  localparam logic [31:0] STATUS_STICKY = 32'h1B;
+  localparam logic [31:0] STICKY_BITS [4] = '{STATUS_CONFIRMED, STATUS_CONFIG_ERROR,
+                                              STATUS_LOG_OVERFLOWED, STATUS_CONFIRMED_2};
 
   // Settings registers
-  localparam int SETTING_COUNT = 6;
+  localparam int SETTING_COUNT = 7;
   localparam logic [15:0] SETTING_ADDRESS [SETTING_COUNT] = '{
     ADDRESS_DETECT, ADDRESS_BURST, ADDRESS_MATCH, ADDRESS_CONFIRM, ADDRESS_CHANNEL,
-    ADDRESS_CONFIRM_THRESHOLD
+    ADDRESS_CONFIRM_THRESHOLD, ADDRESS_CHANNEL_2
   };
   localparam logic [31:0] SETTING_RESET [SETTING_COUNT] = '{
     RESET_DETECT, RESET_BURST, RESET_MATCH, RESET_CONFIRM, RESET_CHANNEL,
-    RESET_CONFIRM_THRESHOLD
+    RESET_CONFIRM_THRESHOLD, RESET_CHANNEL_2
   };
   localparam logic [31:0] SETTING_MASK [SETTING_COUNT] = '{
-    32'hFFFF_FFFF, 32'h0001_FFFF, 32'hFFFF_FFFF, 32'h003F_FFFF, 32'h03FF_03FF, 32'h0001_FFFF
+    32'hFFFF_FFFF, 32'h0001_FFFF, 32'hFFFF_FFFF, 32'h003F_FFFF, 32'h03FF_03FF, 32'h0001_FFFF,
+    32'h03FF_03FF
   };
 
   // Read-only registers and their reset values
-  localparam int READ_ONLY_COUNT = 12;
+  localparam int READ_ONLY_COUNT = 13;
   localparam logic [15:0] READ_ONLY_ADDRESS [READ_ONLY_COUNT] = '{
     ADDRESS_ID, ADDRESS_SLOTS, ADDRESS_FRAME, ADDRESS_GAP_COUNT, ADDRESS_LOG_POINTERS,
     ADDRESS_LOG_OVERFLOWS, ADDRESS_HOPS, ADDRESS_DROPPED_BURSTS, ADDRESS_CONFIRM_COUNT,
-    ADDRESS_CONFIRMATIONS, ADDRESS_PERF_BUSY, ADDRESS_PERF_TAKEN
+    ADDRESS_CONFIRMATIONS, ADDRESS_PERF_BUSY, ADDRESS_PERF_TAKEN, ADDRESS_CONFIRM_COUNT_2
   };
   localparam logic [31:0] READ_ONLY_RESET [READ_ONLY_COUNT] = '{
-    BLOCK_ID, 32'(SLOTS), 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
+    EXPECTED_ID, 32'(SLOTS), 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
+    32'h0
   };
 
   // Reset kinds of the reset runs
@@ -824,6 +833,8 @@
           error($sformatf("final.mem: cannot read line '%s'", final_lines[i]));
           continue;
         end
+        // The cases hold release 1.0's identifier
+        if (address == ADDRESS_ID) data = EXPECTED_ID;
         reg_check(address, data, mask, "final");
       end else if (kind == "C") begin
         if ($sscanf(final_lines[i], "C %h", count) != 1) begin
@@ -850,6 +861,13 @@
     end
   endtask
 
+  // With CHANNEL_2 at its reset value the second count never moves
+  task automatic check_second_channel_unused();
+    reg_check(ADDRESS_CHANNEL_2, RESET_CHANNEL_2, '1, "CHANNEL_2 never written");
+    reg_check(ADDRESS_CONFIRM_COUNT_2, 32'h0, '1, "CONFIRM_COUNT_2 with CHANNEL_2 at reset");
+    reg_check(ADDRESS_STATUS, 32'h0, STATUS_CONFIRMED_2, "confirmed_2 with CHANNEL_2 at reset");
+  endtask
+
   // Each sticky STATUS bit holds through a write of 0 and clears alone when
   // its own bit is written.
   task automatic check_status_clear();
@@ -1024,6 +1042,7 @@
                       expected_reports.size(), expected_reports[0].bits,
                       expected_reports[0].frame, expected_reports[0].position));
     end
+    check_second_channel_unused();
     check_status_clear();
     if (name == "confirmer") check_visit_history();
     check_burst_log();
@@ -1168,7 +1187,7 @@
     end
 
     // Unmapped addresses read 0 and ignore writes
-    unmapped = '{16'h000A, 16'h000F, 16'h001B, 16'h001F, 16'h0020, 16'h0103, 16'h0401,
+    unmapped = '{16'h000B, 16'h000F, 16'h001C, 16'h001F, 16'h0020, 16'h0103, 16'h0401,
                  16'h0FFF, 16'h1C00, 16'h1C02, 16'h1FFF, 16'h3000, 16'h3FFF, 16'h4800,
                  16'h4FFF, 16'h5800, 16'h6000, 16'h8001, 16'h8003, 16'h9000, 16'hC000,
                  16'hFFFF};
@@ -1205,7 +1224,7 @@
         reg_read(window_address(5, 200) + 16'd1, fourth);
         back_to_back = 1'b0;
         if (first !== 32'h0123_0045) error($sformatf("back to back: CHANNEL read %h", first));
-        if (second !== BLOCK_ID) error($sformatf("back to back: ID read %h", second));
+        if (second !== EXPECTED_ID) error($sformatf("back to back: ID read %h", second));
         if (third !== 32'h0321_0054) error($sformatf("back to back: CHANNEL read %h", third));
         if (fourth !== 32'hBEEF_0001) error($sformatf("back to back: twiddle read %h", fourth));
       end
@@ -1242,7 +1261,8 @@
       reg_write(ADDRESS_STATUS, 32'h0);
       reg_check(ADDRESS_STATUS, STATUS_CONFIG_ERROR, STATUS_CONFIG_ERROR,
                 "config_error after writing 0 to STATUS");
-      reg_write(ADDRESS_STATUS, STATUS_CONFIRMED | STATUS_LOG_OVERFLOWED | STATUS_SWEEP_BUSY);
+      reg_write(ADDRESS_STATUS, STATUS_CONFIRMED | STATUS_LOG_OVERFLOWED | STATUS_SWEEP_BUSY
+                                | STATUS_CONFIRMED_2);
       reg_check(ADDRESS_STATUS, STATUS_CONFIG_ERROR, STATUS_CONFIG_ERROR,
                 "config_error after clearing the other bits");
       reg_write(ADDRESS_STATUS, STATUS_CONFIG_ERROR);
@@ -1456,7 +1476,7 @@
     end
     if (!run_set) set_run(1'b1);
     run_set = 1'b1;
-    if ((access_count % 2) != int'(parity)) reg_check(ADDRESS_ID, BLOCK_ID, '1, "ID");
+    if ((access_count % 2) != int'(parity)) reg_check(ADDRESS_ID, EXPECTED_ID, '1, "ID");
     context_text = $sformatf("%s %s after %0d accesses, reset %0.3f ns in: ",
                              drop ? string'("dropped") : string'("held"),
                              write ? string'("write") : string'("read"), access_count, offset_ns);
@@ -1550,7 +1570,7 @@
     start_clocks();
     stream_mode = STREAM_NOISE;
     power_on_reset();
-    reg_check(ADDRESS_ID, BLOCK_ID, '1, "ID after power-on reset");
+    reg_check(ADDRESS_ID, EXPECTED_ID, '1, "ID after power-on reset");
 
     // The sweep covers the whole access and a reg_clk cycle past its ack
     measure_access(1'b1, write_ns);
@@ -1623,22 +1643,47 @@
     for (int n = 0; n < frames * FRAME_LENGTH; n++) synth_signal.push_back(noise[n % FRAME_LENGTH]);
   endtask
 
+  // Every bin at the same power, from Schroeder phases, one frame repeated.
+  // Noise leaves some bins with a floor near zero, which the leakage of any
+  // pulse then takes over the threshold.
+  real flat_frame[FRAME_LENGTH];
+  bit flat_ready = 1'b0;
+
+  task automatic synth_flat(input int frames, input real rms);
+    real cosine[FRAME_LENGTH];
+    real power;
+    if (!flat_ready) begin
+      foreach (cosine[i]) cosine[i] = $cos(2.0 * PI * real'(i) / real'(FRAME_LENGTH));
+      power = 0.0;
+      for (int n = 0; n < FRAME_LENGTH; n++) begin
+        flat_frame[n] = 0.5;
+        for (int k = 1; k < BINS; k++) flat_frame[n] += cosine[(k * n + k * k) % FRAME_LENGTH];
+        power += flat_frame[n] * flat_frame[n];
+      end
+      foreach (flat_frame[n]) flat_frame[n] *= rms / $sqrt(power / real'(FRAME_LENGTH));
+      flat_ready = 1'b1;
+    end
+    synth_signal.delete();
+    for (int n = 0; n < frames * FRAME_LENGTH; n++) synth_signal.push_back(flat_frame[n % FRAME_LENGTH]);
+  endtask
+
   function automatic real carrier_phase(input int bin);
     return 2.0 * PI * real'((longint'(bin) * 64'd2654435761) % 4096) / 4096.0;
   endfunction
 
   // Hann-shaped burst of bin-centred carriers, centred on the first sample of
   // a frame, which the detector sees in the frame after it
-  task automatic synth_pulse(input int centre_frame, input int carriers[$], input real amplitude);
+  task automatic synth_pulse(input int centre_frame, input int carriers[$], input real amplitude,
+                             input int length = PULSE_LENGTH);
     int first;
     int n;
     real envelope;
     real total;
-    first = centre_frame * FRAME_LENGTH - PULSE_LENGTH / 2;
-    for (int k = 0; k < PULSE_LENGTH; k++) begin
+    first = centre_frame * FRAME_LENGTH - length / 2;
+    for (int k = 0; k < length; k++) begin
       n = first + k;
       if (n < 0 || n >= synth_signal.size()) continue;
-      envelope = 0.5 - 0.5 * $cos(2.0 * PI * (real'(k) + 0.5) / real'(PULSE_LENGTH));
+      envelope = 0.5 - 0.5 * $cos(2.0 * PI * (real'(k) + 0.5) / real'(length));
       total = 0.0;
       foreach (carriers[i]) begin
         total += amplitude * $cos(2.0 * PI * real'((longint'(carriers[i]) * n) % FRAME_LENGTH)
@@ -1921,10 +1966,36 @@
   int model_stale_loads;
   bit model_far_slot[SLOTS];
 
+  // Second count, and what both counts went through
+  int model_count_2;
+  int model_reached;
+  int model_reached_2;
+  int model_reached_both;
+  int model_shared_hops;
+  int model_outside_hops;
+  int model_hops_in_clear;
+  int model_cleared_inside;
+  int model_cleared_inside_2;
+  int model_pending;
+  int model_pending_2;
+
   function automatic int magnitude(input int value);
     return (value < 0) ? -value : value;
   endfunction
 
+  function automatic bit in_range(input int bin, input logic [31:0] range);
+    return bin >= int'(range[9:0]) && bin <= int'(range[25:16]);
+  endfunction
+
+  // The clear runs through the epoch, so a hop can see any number of its
+  // falls. The run fails when that decides whether the count reaches the
+  // threshold.
+  function automatic bit reach_is_open(input int count, input int pending,
+                                       input logic [31:0] threshold);
+    return pending > 0 && int'(threshold[16:0]) - 1 >= count
+           && int'(threshold[16:0]) - 1 <= count + pending;
+  endfunction
+
   function automatic void model_matcher(input logic [31:0] match, input logic [31:0] confirm);
     report_t burst;
     longint decision;
@@ -2026,7 +2097,8 @@
 
   // Epoch changes up to a cycle, each with the clear of the next epoch's bit
   function automatic void model_epochs(input logic [31:0] confirm, input logic [31:0] channel,
-                                       input longint horizon, inout int frame, inout int epoch);
+                                       input logic [31:0] channel_2, input longint horizon,
+                                       inout int frame, inout int epoch);
     int length;
     int next_epoch;
     length = (confirm[15:0] == 16'h0) ? 1 : int'(confirm[15:0]);
@@ -2035,13 +2107,24 @@
       next_epoch = (frame / length) % 64;
       if (next_epoch == epoch) continue;
       epoch = next_epoch;
+      model_pending = 0;
+      model_pending_2 = 0;
       for (int bin = 0; bin < BINS; bin++) begin
         if (model_history[bin][(epoch + 1) % 64]) begin
           model_history[bin][(epoch + 1) % 64] = 1'b0;
           model_cleared_bits++;
-          if (bin >= int'(channel[9:0]) && bin <= int'(channel[25:16])) model_count--;
+          if (in_range(bin, channel)) begin
+            model_count--;
+            model_pending++;
+          end
+          if (in_range(bin, channel_2)) begin
+            model_count_2--;
+            model_pending_2++;
+          end
         end
       end
+      model_cleared_inside += model_pending;
+      model_cleared_inside_2 += model_pending_2;
     end
   endfunction
 
@@ -2052,31 +2135,69 @@
   endfunction
 
   function automatic void model_confirmer(input logic [31:0] confirm, input logic [31:0] channel,
+                                          input logic [31:0] channel_2,
                                           input logic [31:0] threshold, input longint horizon);
     int frame;
     int epoch;
+    int bin;
     longint change;
+    bit first;
+    bit second;
+    bit reached;
+    bit reached_2;
     frame = 0;
     epoch = 0;
-    foreach (model_history[bin]) model_history[bin] = 64'h0;
+    foreach (model_history[i]) model_history[i] = 64'h0;
     model_count = 0;
+    model_count_2 = 0;
     model_confirmations = 0;
     model_cleared_bits = 0;
+    model_reached = 0;
+    model_reached_2 = 0;
+    model_reached_both = 0;
+    model_shared_hops = 0;
+    model_outside_hops = 0;
+    model_hops_in_clear = 0;
+    model_cleared_inside = 0;
+    model_cleared_inside_2 = 0;
+    model_pending = 0;
+    model_pending_2 = 0;
     foreach (model_hops[i]) begin
-      model_epochs(confirm, channel, model_hops[i].earliest - TIMING_GUARD, frame, epoch);
+      model_epochs(confirm, channel, channel_2, model_hops[i].earliest - TIMING_GUARD, frame, epoch);
       change = next_epoch_change(confirm, frame);
       if (change <= model_hops[i].latest + TIMING_GUARD) begin
         error($sformatf("the hop for bin %0d (cycles %0d to %0d) is next to the epoch change at %0d",
                         model_hops[i].bin, model_hops[i].earliest, model_hops[i].latest, change));
       end
-      if (model_history[model_hops[i].bin][epoch]) continue;
-      model_history[model_hops[i].bin][epoch] = 1'b1;
-      if (model_hops[i].bin >= int'(channel[9:0]) && model_hops[i].bin <= int'(channel[25:16])) begin
+      bin = model_hops[i].bin;
+      if (model_history[bin][epoch]) continue;
+      model_history[bin][epoch] = 1'b1;
+      first = in_range(bin, channel);
+      second = in_range(bin, channel_2);
+      if ((first && reach_is_open(model_count, model_pending, threshold))
+          || (second && reach_is_open(model_count_2, model_pending_2, threshold))) begin
+        error($sformatf("the hop for bin %0d may come before or after the clear's falls, %s",
+                        bin, "which decides whether a count reaches the threshold"));
+      end
+      if ((first && model_pending > 0) || (second && model_pending_2 > 0)) model_hops_in_clear++;
+      if (first && second) model_shared_hops++;
+      if (!first && !second) model_outside_hops++;
+      reached = 1'b0;
+      reached_2 = 1'b0;
+      if (first) begin
         model_count++;
-        if (model_count == int'(threshold[16:0])) model_confirmations++;
+        reached = model_count == int'(threshold[16:0]);
       end
+      if (second) begin
+        model_count_2++;
+        reached_2 = model_count_2 == int'(threshold[16:0]);
+      end
+      if (reached || reached_2) model_confirmations++;
+      model_reached += reached;
+      model_reached_2 += reached_2;
+      model_reached_both += reached && reached_2;
     end
-    model_epochs(confirm, channel, horizon, frame, epoch);
+    model_epochs(confirm, channel, channel_2, horizon, frame, epoch);
   endfunction
 
   // Matcher: trains through every slot, age ticks and the visit history
@@ -2126,7 +2247,7 @@
         end
       end
     join
-    reg_check(ADDRESS_ID, BLOCK_ID, '1, "ID read after the reset");
+    reg_check(ADDRESS_ID, EXPECTED_ID, '1, "ID read after the reset");
     wait_clk(1000);
     reg_check(HISTORY_WINDOW + 16'(2 * bin + 1), word[63:32], '1, "part 1 after the dropped read");
     reg_check(ADDRESS_CONTROL, 32'h1, '1, "CONTROL after reg_rst_n");
@@ -2134,6 +2255,58 @@
     if (acknowledged) $display("note: the history read was served before the reset");
   endtask
 
+  // Both pins at their minimum length, then the bench as after power-on.
+  // The error count carries over, so the run fails on either part.
+  task automatic restart_run();
+    check_ack_balance();
+    case_running = 1'b0;
+    stream_mode = STREAM_IDLE;
+    wait_reg_clk(4);
+    pulse_resets(1'b1, 1'b1, RESET_NS);
+    wait_reg_clk(8);
+    wait_clk(8);
+    outputs_quiet = 1'b1;
+    context_text = "";
+
+    // Stream and output watch
+    stream_line = 0;
+    prelude_done = 1'b0;
+    samples_started = 1'b0;
+    first_sample_edge = 0;
+    seen_reports.delete();
+    report_cycles.delete();
+    foreach (seen_bins[bin]) seen_bins[bin] = 1'b0;
+    confirmations_seen = 0;
+    reports_recorded = 1'b0;
+
+    // Port counts, balanced above
+    acks_seen = 0;
+    acks_taken = 0;
+    acks_dropped = 0;
+
+    // Back-end model
+    foreach (model_slots[s]) model_slots[s] = '{default: 0};
+    foreach (model_far_slot[s]) model_far_slot[s] = 1'b0;
+    foreach (model_history[bin]) model_history[bin] = 64'h0;
+    model_hops.delete();
+    model_count = 0;
+    model_count_2 = 0;
+    model_confirmations = 0;
+    model_dropped = 0;
+    model_cleared_bits = 0;
+    model_stale_loads = 0;
+    model_reached = 0;
+    model_reached_2 = 0;
+    model_reached_both = 0;
+    model_shared_hops = 0;
+    model_outside_hops = 0;
+    model_hops_in_clear = 0;
+    model_cleared_inside = 0;
+    model_cleared_inside_2 = 0;
+    model_pending = 0;
+    model_pending_2 = 0;
+  endtask
+
   task automatic run_matcher();
     int group[$];
     int train[$];
@@ -2182,13 +2355,13 @@
     // Every hop is done by frame 81
     wait_edge(first_sample_edge + longint'(MATCHER_PROBE_FRAME) * FRAME_LENGTH + 2);
     model_matcher(MATCHER_MATCH, MATCHER_CONFIRM);
-    model_confirmer(MATCHER_CONFIRM, MATCHER_CHANNEL, MATCHER_THRESHOLD,
+    model_confirmer(MATCHER_CONFIRM, MATCHER_CHANNEL, RESET_CHANNEL_2, MATCHER_THRESHOLD,
                     longint'(MATCHER_PROBE_FRAME) * FRAME_LENGTH);
     history_read_across_port_reset(MATCHER_PROBE_BIN, model_history[MATCHER_PROBE_BIN]);
     wait_edge(samples_end_edge());
     end_cycle = clk_edge - first_sample_edge;
     model_matcher(MATCHER_MATCH, MATCHER_CONFIRM);
-    model_confirmer(MATCHER_CONFIRM, MATCHER_CHANNEL, MATCHER_THRESHOLD, end_cycle);
+    model_confirmer(MATCHER_CONFIRM, MATCHER_CHANNEL, RESET_CHANNEL_2, MATCHER_THRESHOLD, end_cycle);
     $display("%0d reports, %0d hops, %0d dropped, %0d stale slots loaded, count %0d, %0d %s",
              seen_reports.size(), model_hops.size(), model_dropped, model_stale_loads, model_count,
              model_confirmations, "confirmations");
@@ -2213,6 +2386,7 @@
     reg_check(ADDRESS_HOPS, 32'(model_hops.size()), '1, "HOPS");
     reg_check(ADDRESS_DROPPED_BURSTS, 32'(model_dropped), '1, "DROPPED_BURSTS");
     reg_check(ADDRESS_CONFIRM_COUNT, 32'(model_count), '1, "CONFIRM_COUNT");
+    reg_check(ADDRESS_CONFIRM_COUNT_2, 32'(model_count_2), '1, "CONFIRM_COUNT_2");
     reg_check(ADDRESS_CONFIRMATIONS, 32'(model_confirmations), '1, "CONFIRMATIONS");
     reg_check(ADDRESS_STATUS, (model_confirmations > 0) ? STATUS_CONFIRMED : 32'h0, '1, "STATUS");
     reg_check(ADDRESS_LOG_OVERFLOWS, 32'h0, '1, "LOG_OVERFLOWS");
@@ -2234,6 +2408,332 @@
     end
     $display("visit history of %0d reported bins and every sixteenth other bin checked",
              reported_bins);
+
+    // The dfs_mlo design file has no room for a thirteenth run, so the
+    // channels checks follow here on a freshly reset block
+    restart_run();
+    $display("matcher part done with %0d errors, channels part follows", error_count);
+    channels_checks();
+    finish_run();
+  endtask
+
+  // Channels: the second range of the dfs_mlo build beside the first
+
+  localparam logic [31:0] CHANNELS_DETECT = 32'h0201_F4A0;
+  localparam logic [31:0] CHANNELS_BURST = 32'h0000_1003;
+  localparam logic [31:0] CHANNELS_MATCH = 32'h01FF_FFFF;
+  localparam logic [31:0] CHANNELS_CONFIRM = 32'h0001_0001;
+  localparam real CHANNELS_RMS = 70.0;
+  localparam real CHANNELS_AMPLITUDE = 35.0;
+  localparam int CHANNELS_PULSE_LENGTH = 8192;
+
+  logic [31:0] segment_channel;
+  logic [31:0] segment_channel_2;
+  logic [31:0] segment_threshold;
+  int segment_carriers[BINS];
+  int reached_at_clear;
+  int reached_2_at_clear;
+
+  task automatic wait_frame(input int frame);
+    wait_edge(first_sample_edge + longint'(frame) * FRAME_LENGTH);
+  endtask
+
+  task automatic new_segment(input int frames);
+    foreach (segment_carriers[bin]) segment_carriers[bin] = 0;
+    synth_flat(frames, CHANNELS_RMS);
+  endtask
+
+  // A pulse of three frames, detected from its centre frame on, so that its
+  // burst closes three frames later and hops in the frame after that
+  task automatic add_pulse(input int centre_frame, input int carriers[$]);
+    synth_pulse(centre_frame, carriers, CHANNELS_AMPLITUDE, CHANNELS_PULSE_LENGTH);
+    foreach (carriers[i]) segment_carriers[carriers[i]]++;
+  endtask
+
+  task automatic start_segment(input logic [31:0] channel, input bit write_second,
+                               input logic [31:0] channel_2, input logic [31:0] threshold);
+    segment_channel = channel;
+    segment_channel_2 = channel_2;
+    segment_threshold = threshold;
+    reg_write(ADDRESS_CHANNEL, channel);
+    reg_write(ADDRESS_CONFIRM_THRESHOLD, threshold);
+    if (write_second) begin
+      reg_write(ADDRESS_CHANNEL_2, channel_2);
+      reg_check(ADDRESS_CHANNEL_2, channel_2, '1, "CHANNEL_2 written while stopped");
+    end
+    synth_words();
+    seen_reports.delete();
+    report_cycles.delete();
+    foreach (seen_bins[bin]) seen_bins[bin] = 1'b0;
+    confirmations_seen = 0;
+    samples_started = 1'b0;
+    reached_at_clear = 0;
+    reached_2_at_clear = 0;
+
+    set_run(1'b1);
+    reg_check(ADDRESS_CONFIRM_COUNT, 32'h0, '1, "CONFIRM_COUNT after the start");
+    reg_check(ADDRESS_CONFIRM_COUNT_2, 32'h0, '1, "CONFIRM_COUNT_2 after the start");
+    reg_check(ADDRESS_CHANNEL_2, channel_2, '1, "CHANNEL_2 after the start");
+    wait_clk(20);
+    case_running = 1'b1;
+    stream_line = 0;
+    stream_mode = STREAM_SAMPLES;
+    while (!samples_started) @(posedge clk);
+  endtask
+
+  task automatic stop_segment();
+    set_run(1'b0);
+    case_running = 1'b0;
+    stream_mode = STREAM_IDLE;
+    wait_clk(FRAME_LENGTH);
+  endtask
+
+  // Both counts and the visit history words of every reported bin and every
+  // sixteenth other bin. Nothing may change while they are read.
+  task automatic check_channel_history();
+    logic [31:0] count_before;
+    logic [31:0] count_2_before;
+    logic [31:0] count_after;
+    logic [31:0] count_2_after;
+    logic [63:0] word;
+    int set_bits;
+    int set_bits_2;
+    reg_read(ADDRESS_CONFIRM_COUNT, count_before);
+    reg_read(ADDRESS_CONFIRM_COUNT_2, count_2_before);
+    set_bits = 0;
+    set_bits_2 = 0;
+    for (int bin = 0; bin < BINS; bin++) begin
+      if (!seen_bins[bin] && bin % 16 != 5) continue;
+      read_wide(HISTORY_WINDOW + 16'(2 * bin), bin % 2 == 1, word);
+      if (word !== model_history[bin]) begin
+        error($sformatf("visit history of bin %0d reads %h, expected %h", bin, word,
+                        model_history[bin]));
+      end
+      if (in_range(bin, segment_channel)) set_bits += $countones(word);
+      if (in_range(bin, segment_channel_2)) set_bits_2 += $countones(word);
+    end
+    reg_read(ADDRESS_CONFIRM_COUNT, count_after);
+    reg_read(ADDRESS_CONFIRM_COUNT_2, count_2_after);
+    if (count_after != count_before || count_2_after != count_2_before) begin
+      error($sformatf("the counts moved from %0d and %0d to %0d and %0d while the history was read",
+                      count_before, count_2_before, count_after, count_2_after));
+    end
+    if (int'(count_after) != set_bits) begin
+      error($sformatf("%0d visit bits set inside CHANNEL, CONFIRM_COUNT is %0d", set_bits,
+                      count_after));
+    end
+    if (int'(count_2_after) != set_bits_2) begin
+      error($sformatf("%0d visit bits set inside CHANNEL_2, CONFIRM_COUNT_2 is %0d", set_bits_2,
+                      count_2_after));
+    end
+    if (count_after != 32'(model_count)) begin
+      error($sformatf("CONFIRM_COUNT reads %0d, expected %0d", count_after, model_count));
+    end
+    if (count_2_after != 32'(model_count_2)) begin
+      error($sformatf("CONFIRM_COUNT_2 reads %0d, expected %0d", count_2_after, model_count_2));
+    end
+  endtask
+
+  // The model up to now against the registers and radar_confirmed. A STATUS
+  // bit is expected when its count has reached the threshold since the
+  // bench last cleared it.
+  task automatic check_segment(input string what, input bit with_history);
+    longint horizon;
+    logic [31:0] status;
+    horizon = clk_edge - first_sample_edge;
+    model_matcher(CHANNELS_MATCH, CHANNELS_CONFIRM);
+    model_confirmer(CHANNELS_CONFIRM, segment_channel, segment_channel_2, segment_threshold,
+                    horizon);
+    $display("%s at frame %0d: %0d hops, counts %0d and %0d, %0d and %0d reached, %0d %s", what,
+             horizon / FRAME_LENGTH, model_hops.size(), model_count, model_count_2, model_reached,
+             model_reached_2, model_confirmations, "confirmations");
+    foreach (model_hops[i]) begin
+      if (model_hops[i].latest + TIMING_GUARD > horizon) begin
+        error($sformatf("%s: the check at cycle %0d meets the hop for bin %0d (cycles %0d to %0d)",
+                        what, horizon, model_hops[i].bin, model_hops[i].earliest,
+                        model_hops[i].latest));
+      end
+    end
+
+    context_text = {what, ": "};
+    status = 32'h0;
+    if (model_reached > reached_at_clear) status |= STATUS_CONFIRMED;
+    if (model_reached_2 > reached_2_at_clear) status |= STATUS_CONFIRMED_2;
+    reg_check(ADDRESS_STATUS, status, STATUS_STICKY, "STATUS");
+    reg_check(ADDRESS_HOPS, 32'(model_hops.size()), '1, "HOPS");
+    reg_check(ADDRESS_DROPPED_BURSTS, 32'(model_dropped), '1, "DROPPED_BURSTS");
+    reg_check(ADDRESS_CONFIRMATIONS, 32'(model_confirmations), '1, "CONFIRMATIONS");
+    if (confirmations_seen != model_confirmations) begin
+      error($sformatf("radar_confirmed pulsed %0d times, expected %0d", confirmations_seen,
+                      model_confirmations));
+    end
+    if (with_history) begin
+      check_channel_history();
+    end else begin
+      reg_check(ADDRESS_CONFIRM_COUNT, 32'(model_count), '1, "CONFIRM_COUNT");
+      reg_check(ADDRESS_CONFIRM_COUNT_2, 32'(model_count_2), '1, "CONFIRM_COUNT_2");
+    end
+    context_text = "";
+  endtask
+
+  // Every carrier must report once per pulse and no other bin may report,
+  // or the segment no longer makes the hops it was planned for
+  function automatic void check_carriers(input string what);
+    report_t burst;
+    int reports[BINS];
+    foreach (reports[bin]) reports[bin] = 0;
+    foreach (seen_reports[i]) begin
+      burst = report_t'(seen_reports[i]);
+      reports[burst.bin]++;
+    end
+    foreach (reports[bin]) begin
+      if (reports[bin] != segment_carriers[bin]) begin
+        error($sformatf("%s: bin %0d reported %0d times for %0d pulses of its carrier", what, bin,
+                        reports[bin], segment_carriers[bin]));
+      end
+    end
+  endfunction
+
+  task automatic channels_checks();
+    int carriers[$];
+    logic [31:0] refused;
+
+    load_tables("");
+    reg_write(ADDRESS_DETECT, CHANNELS_DETECT);
+    reg_write(ADDRESS_BURST, CHANNELS_BURST);
+    reg_write(ADDRESS_MATCH, CHANNELS_MATCH);
+    reg_write(ADDRESS_CONFIRM, CHANNELS_CONFIRM);
+    reports_recorded = 1'b1;
+
+    // CHANNEL_2 never written: bins 300 to 700 count alone, threshold 4. The
+    // end bins 0 and 1023 hop too, since the empty reset range would hold
+    // them if one of its bounds were dropped.
+    new_segment(26);
+    carriers = '{0, 320, 500, 900, 1023};
+    add_pulse(6, carriers);
+    carriers = '{1, 340, 680, 1022};
+    add_pulse(12, carriers);
+    carriers = '{2, 320, 1021};
+    add_pulse(18, carriers);
+    start_segment(32'h02BC_012C, 1'b0, RESET_CHANNEL_2, 32'd4);
+    wait_frame(24);
+    check_segment("CHANNEL_2 at reset", 1'b1);
+    check_carriers("CHANNEL_2 at reset");
+    if (model_reached != 1) error("CHANNEL_2 at reset: the first count did not reach the threshold once");
+    if (model_outside_hops == 0) error("CHANNEL_2 at reset: no hop outside CHANNEL");
+    check_status_clear();
+    stop_segment();
+
+    // Disjoint ranges, bins 100 to 299 and 610 to 785, threshold 3. The
+    // second count reaches it first, then the first; bins next to each bound
+    // hop on both sides of it.
+    new_segment(32);
+    carriers = '{150, 450, 620, 700};
+    add_pulse(6, carriers);
+    carriers = '{99, 640, 786};
+    add_pulse(12, carriers);
+    carriers = '{100, 299, 609};
+    add_pulse(18, carriers);
+    carriers = '{300, 610, 785, 150};
+    add_pulse(24, carriers);
+    start_segment(32'h012B_0064, 1'b1, 32'h0311_0262, 32'd3);
+    wait_frame(19);
+    check_segment("second count alone", 1'b0);
+    if (model_reached != 0 || model_reached_2 != 1) begin
+      error("second count alone: the counts did not reach the threshold as planned");
+    end
+    reg_write(ADDRESS_STATUS, STATUS_CONFIRMED_2);
+    reached_2_at_clear = model_reached_2;
+    reg_check(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "STATUS after clearing confirmed_2");
+    wait_frame(30);
+    check_segment("first count alone", 1'b1);
+    check_carriers("disjoint ranges");
+    if (model_reached != 1 || model_reached_2 != 1 || model_reached_both != 0) begin
+      error("first count alone: the counts did not reach the threshold as planned");
+    end
+    if (model_outside_hops == 0) error("disjoint ranges: no hop outside both ranges");
+
+    // CHANNEL_2 is refused while running, taken while stopped, and the next
+    // start clears the second count
+    refused = 32'h0321_0194;
+    reg_write(ADDRESS_STATUS, STATUS_CONFIG_ERROR);
+    reg_write(ADDRESS_CHANNEL_2, refused);
+    reg_check(ADDRESS_CHANNEL_2, segment_channel_2, '1, "CHANNEL_2 written while running");
+    reg_check(ADDRESS_STATUS, STATUS_CONFIG_ERROR, STATUS_CONFIG_ERROR,
+              "config_error after a CHANNEL_2 write while running");
+    reg_check(ADDRESS_CONFIRM_COUNT_2, 32'(model_count_2), '1,
+              "CONFIRM_COUNT_2 after a refused CHANNEL_2 write");
+    check_status_clear();
+    stop_segment();
+
+    // Overlapping ranges, bins 201 to 521 and 404 to 801, threshold 3. Three
+    // hops inside both take both counts to the threshold in one cycle.
+    // With epochs of one frame the clear of frame 73 takes the first hops
+    // back while bins 416 and 250 hop again, and that of frame 77 the
+    // second group.
+    new_segment(81);
+    carriers = '{416, 464, 512};
+    add_pulse(6, carriers);
+    carriers = '{250, 300, 521, 404, 700, 760, 100, 900, 200, 802};
+    add_pulse(10, carriers);
+    carriers = '{201, 801, 522, 403};
+    add_pulse(16, carriers);
+    carriers = '{416, 250};
+    add_pulse(69, carriers);
+    start_segment(32'h0209_00C9, 1'b1, refused, 32'd3);
+    wait_frame(11);
+    check_segment("both counts at once", 1'b0);
+    if (model_reached_both != 1 || model_confirmations != 1) begin
+      error("both counts at once: the counts did not reach the threshold together");
+    end
+
+    // reg_rst_n leaves the second range, its count and confirmed_2 alone
+    pulse_resets(1'b0, 1'b1, RESET_NS);
+    reg_check(ADDRESS_CONTROL, 32'h1, '1, "CONTROL after reg_rst_n");
+    reg_check(ADDRESS_CHANNEL_2, segment_channel_2, '1, "CHANNEL_2 after reg_rst_n");
+    reg_check(ADDRESS_CONFIRM_COUNT_2, 32'(model_count_2), '1, "CONFIRM_COUNT_2 after reg_rst_n");
+    reg_check(ADDRESS_STATUS, STATUS_CONFIRMED | STATUS_CONFIRMED_2, STATUS_STICKY,
+              "STATUS after reg_rst_n");
+    reg_write(ADDRESS_STATUS, 32'h0);
+    reg_check(ADDRESS_STATUS, STATUS_CONFIRMED | STATUS_CONFIRMED_2, STATUS_STICKY,
+              "STATUS after writing 0");
+    reg_write(ADDRESS_STATUS, STATUS_CONFIRMED);
+    reached_at_clear = model_reached;
+    reg_check(ADDRESS_STATUS, STATUS_CONFIRMED_2, STATUS_STICKY, "STATUS after clearing confirmed");
+
+    wait_frame(22);
+    check_segment("overlapping ranges", 1'b1);
+    if (model_shared_hops < 5 || model_outside_hops == 0) begin
+      error("overlapping ranges: too few hops inside both ranges or outside them");
+    end
+    wait_frame(74);
+    check_segment("first hops cleared", 1'b1);
+    if (model_cleared_inside != 3 || model_cleared_inside_2 != 3 || model_hops_in_clear != 2) begin
+      error("first hops cleared: the clear did not meet the hops as planned");
+    end
+    wait_frame(78);
+    check_segment("second hops cleared", 1'b1);
+    check_carriers("overlapping ranges");
+    if (model_cleared_inside != 7 || model_cleared_inside_2 != 7 || model_reached_both != 1) begin
+      error("second hops cleared: the clear did not meet the hops as planned");
+    end
+
+    // rst_n resets the second range, its count and confirmed_2
+    case_running = 1'b0;
+    pulse_resets(1'b1, 1'b0, RESET_NS);
+    reg_check(ADDRESS_CONTROL, 32'h0, '1, "CONTROL after rst_n");
+    reg_check(ADDRESS_STATUS, 32'h0, '1, "STATUS after rst_n");
+    reg_check(ADDRESS_CHANNEL_2, RESET_CHANNEL_2, '1, "CHANNEL_2 after rst_n");
+    reg_check(ADDRESS_CONFIRM_COUNT, 32'h0, '1, "CONFIRM_COUNT after rst_n");
+    reg_check(ADDRESS_CONFIRM_COUNT_2, 32'h0, '1, "CONFIRM_COUNT_2 after rst_n");
+  endtask
+
+  // Kept for debugging. The design file runs these checks inside matcher.
+  task automatic run_channels();
+    start_watchdog(1.0e6);
+    start_clocks();
+    power_on_reset();
+    channels_checks();
     finish_run();
   endtask
 
@@ -2296,6 +2796,7 @@
     reports_recorded = 1'b0;
     random_state = 32'h1;
     reference_stages = 11;
+    flat_ready = 1'b0;
 
     trace_accesses = $test$plusargs("trace");
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -2314,6 +2815,7 @@
       "reset_both": run_resets(RESET_BOTH);
       "spectrum": run_spectrum();
       "matcher": run_matcher();
+      "channels": run_channels();
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
   end
