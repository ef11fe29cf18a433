diff -ruN a/tb/dfs_tb.sv b/tb/dfs_tb.sv
--- a/tb/dfs_tb.sv
+++ b/tb/dfs_tb.sv
@@ -9,8 +9,9 @@
   localparam real RESET_NS = 32.0;
   localparam int ACCESS_TIMEOUT = 20000;
 
-  // Release 1.1 of the dfs_mlo build: identifier and the second channel
-  localparam logic [31:0] EXPECTED_ID = 32'h0DF5_0002;
+  // The dfs_metal build, the metal revision of release 1.2: identifier
+  // (revision 3) and the second channel of release 1.1
+  localparam logic [31:0] EXPECTED_ID = 32'h0DF5_0003;
   localparam logic [15:0] ADDRESS_CHANNEL_2 = 16'h000A;
   localparam logic [15:0] ADDRESS_CONFIRM_COUNT_2 = 16'h001B;
   localparam logic [31:0] RESET_CHANNEL_2 = 32'h0000_03FF;
@@ -1672,13 +1673,19 @@
   endfunction
 
   // Hann-shaped burst of bin-centred carriers, centred on the first sample of
-  // a frame, which the detector sees in the frame after it
+  // a frame, which the detector sees in the frame after it. With spread, the
+  // i-th of n carriers takes pi i^2 / n more phase (Schroeder), so that many
+  // carriers in a row do not add up to one tall peak.
   task automatic synth_pulse(input int centre_frame, input int carriers[$], input real amplitude,
-                             input int length = PULSE_LENGTH);
+                             input int length = PULSE_LENGTH, input bit spread = 1'b0);
     int first;
     int n;
     real envelope;
     real total;
+    real extra[$];
+    foreach (carriers[i]) begin
+      extra.push_back(spread ? PI * real'(i * i) / real'(carriers.size()) : 0.0);
+    end
     first = centre_frame * FRAME_LENGTH - length / 2;
     for (int k = 0; k < length; k++) begin
       n = first + k;
@@ -1687,7 +1694,7 @@
       total = 0.0;
       foreach (carriers[i]) begin
         total += amplitude * $cos(2.0 * PI * real'((longint'(carriers[i]) * n) % FRAME_LENGTH)
-                                  / real'(FRAME_LENGTH) + carrier_phase(carriers[i]));
+                                  / real'(FRAME_LENGTH) + carrier_phase(carriers[i]) + extra[i]);
       end
       synth_signal[n] += envelope * total;
     end
@@ -2427,6 +2434,13 @@
   localparam real CHANNELS_AMPLITUDE = 35.0;
   localparam int CHANNELS_PULSE_LENGTH = 8192;
 
+  // Counts held at 0 (dfs_metal): see hold_at_zero_checks
+  localparam int HOLD_EPOCH = 18;
+  localparam int HOLD_FRAME = HOLD_EPOCH + 63;
+  localparam int HOLD_LOW = 902;
+  localparam int HOLD_HIGH = 1023;
+  localparam logic [31:0] HOLD_RANGE = {6'd0, 10'(HOLD_HIGH), 6'd0, 10'(HOLD_LOW)};
+
   logic [31:0] segment_channel;
   logic [31:0] segment_channel_2;
   logic [31:0] segment_threshold;
@@ -2445,8 +2459,8 @@
 
   // A pulse of three frames, detected from its centre frame on, so that its
   // burst closes three frames later and hops in the frame after that
-  task automatic add_pulse(input int centre_frame, input int carriers[$]);
-    synth_pulse(centre_frame, carriers, CHANNELS_AMPLITUDE, CHANNELS_PULSE_LENGTH);
+  task automatic add_pulse(input int centre_frame, input int carriers[$], input bit spread = 1'b0);
+    synth_pulse(centre_frame, carriers, CHANNELS_AMPLITUDE, CHANNELS_PULSE_LENGTH, spread);
     foreach (carriers[i]) segment_carriers[carriers[i]]++;
   endtask
 
@@ -2504,6 +2518,11 @@
     set_bits_2 = 0;
     for (int bin = 0; bin < BINS; bin++) begin
       if (!seen_bins[bin] && bin % 16 != 5) continue;
+      // In the overlapping part the bins of HOLD_RANGE lie outside both
+      // ranges and take too long to read in full; hold_at_zero_checks reads
+      // them all
+      if (history_skips_hold && in_range(bin, HOLD_RANGE) && !in_range(bin, segment_channel)
+          && !in_range(bin, segment_channel_2) && bin % 16 != 5) continue;
       read_wide(HISTORY_WINDOW + 16'(2 * bin), bin % 2 == 1, word);
       if (word !== model_history[bin]) begin
         error($sformatf("visit history of bin %0d reads %h, expected %h", bin, word,
@@ -2594,6 +2613,319 @@
     end
   endfunction
 
+  // Counts held at 0 (dfs_metal)
+  //
+  // In the overlapping part, the bins of HOLD_RANGE, outside both ranges, set
+  // their bits of epoch HOLD_EPOCH, and the even bins 560 to 590 (the rise
+  // group, inside CHANNEL_2 alone) raise the second count in the epoch after.
+  // Run is cleared just after frame HOLD_FRAME starts, while the clear of
+  // epoch HOLD_EPOCH's column is under way, and both ranges are written to
+  // HOLD_RANGE at once. The clear then lowers each count for every set bit
+  // that it has still to clear in HOLD_RANGE, many more than the count
+  // holds, so each must end at 0. The order of the clear is free, so every
+  // bin of HOLD_RANGE whose hop can be placed in an epoch has a bit to clear,
+  // and the run works out from its own timing how many the clear has left
+  // at the least.
+
+  bit history_skips_hold = 1'b0;
+  int hold_bins[$];
+  int hold_early_bins[$];
+  int hold_skipped_bins[$];
+  int hold_rise_bins[$] = '{560, 562, 564, 566, 568, 570, 572, 574, 576, 578, 580, 582, 584, 586, 588,
+                            590};
+
+  // Cycles from the start of the frame after the one in which a lone burst
+  // closes to the earliest cycle of its hop: the report leaves 2047 + 94 + 2m
+  // cycles after that frame's start and model_matcher places the hop from 0
+  // to 6 cycles after it.
+  function automatic int hop_offset(input int bin);
+    return REPORT_DELAY - 1 + 2 * bit_reverse(bin, 10);
+  endfunction
+
+  // The bins of HOLD_RANGE whose hop comes well inside the frame after the
+  // close are pulsed four frames ahead of HOLD_EPOCH, those whose hop passes
+  // into the frame after that one frame earlier still, and those whose hop
+  // comes within TIMING_GUARD of a frame's start (output positions 955 to
+  // 997), which no epoch can be counted on for, are left without a pulse.
+  function automatic void hold_plan(output int on_time[$], output int early[$], output int skipped[$]);
+    int offset;
+    on_time.delete();
+    early.delete();
+    skipped.delete();
+    for (int bin = HOLD_LOW; bin <= HOLD_HIGH; bin++) begin
+      offset = hop_offset(bin);
+      if (offset + 6 + TIMING_GUARD <= FRAME_LENGTH) on_time.push_back(bin);
+      else if (offset - TIMING_GUARD > FRAME_LENGTH) early.push_back(bin);
+      else skipped.push_back(bin);
+    end
+  endfunction
+
+  // CONFIRM_COUNT_2 read back to back through one frame in which hops raise
+  // it. Each read returns a value that the count held during the access, so
+  // it must count at least the rises that came TIMING_GUARD cycles before
+  // the read was raised (a rise follows its hop by a few cycles) and at most
+  // those whose hop came before its acknowledge, and no read may fall below
+  // the one before it.
+  typedef struct {
+    longint raised;
+    longint acked;
+    int value;
+  } timed_read_t;
+
+  task automatic read_count_2_through_hops(input int frame);
+    timed_read_t reads[$];
+    longint raised;
+    longint start;
+    longint finish;
+    logic [31:0] value;
+    longint rises_earliest[$];
+    longint rises_latest[$];
+    bit set_here[BINS];
+    int final_count;
+    int base;
+    int low;
+    int high;
+    int between;
+    int previous;
+    int errors_before;
+
+    foreach (hold_rise_bins[i]) begin
+      if (hop_offset(hold_rise_bins[i]) + 6 + TIMING_GUARD > FRAME_LENGTH) begin
+        error($sformatf("rise group: the hop of bin %0d comes next to a frame's start",
+                        hold_rise_bins[i]));
+      end
+    end
+    start = longint'(frame) * FRAME_LENGTH;
+    finish = start + FRAME_LENGTH;
+    wait_frame(frame);
+    while (clk_edge - first_sample_edge < finish) begin
+      raised = clk_edge - first_sample_edge;
+      reg_read(ADDRESS_CONFIRM_COUNT_2, value);
+      reads.push_back('{raised: raised, acked: clk_edge - first_sample_edge, value: int'(value)});
+    end
+
+    // The rises of that frame, from the model
+    errors_before = error_count;
+    context_text = "CONFIRM_COUNT_2 read while hops raise it: ";
+    model_matcher(CHANNELS_MATCH, CHANNELS_CONFIRM);
+    model_confirmer(CHANNELS_CONFIRM, segment_channel, segment_channel_2, segment_threshold, finish);
+    foreach (set_here[bin]) set_here[bin] = 1'b0;
+    foreach (model_hops[i]) begin
+      if (model_hops[i].earliest < start || model_hops[i].earliest >= finish) continue;
+      if (model_hops[i].latest + TIMING_GUARD >= finish) begin
+        error($sformatf("the hop for bin %0d comes at the end of frame %0d", model_hops[i].bin, frame));
+      end
+      if (!in_range(model_hops[i].bin, segment_channel_2) || set_here[model_hops[i].bin]) continue;
+      set_here[model_hops[i].bin] = 1'b1;
+      rises_earliest.push_back(model_hops[i].earliest);
+      rises_latest.push_back(model_hops[i].latest);
+    end
+    final_count = model_count_2;
+    base = final_count - rises_earliest.size();
+    if (rises_earliest.size() != hold_rise_bins.size()) begin
+      error($sformatf("%0d rises in frame %0d, planned %0d", rises_earliest.size(), frame,
+                      hold_rise_bins.size()));
+    end
+
+    previous = base;
+    between = 0;
+    foreach (reads[r]) begin
+      low = base;
+      high = base;
+      foreach (rises_earliest[i]) begin
+        if (rises_latest[i] + TIMING_GUARD <= reads[r].raised) low++;
+        if (rises_earliest[i] <= reads[r].acked) high++;
+      end
+      if (reads[r].value < low || reads[r].value > high || reads[r].value < previous) begin
+        error($sformatf("read %0d (cycles %0d to %0d) returns %0d, expected %0d to %0d and at least %0d",
+                        r, reads[r].raised, reads[r].acked, reads[r].value, low, high, previous));
+      end
+      if (reads[r].value > base && reads[r].value < final_count) between++;
+      previous = reads[r].value;
+    end
+    if (between == 0) error("no read came while the hops raised the count");
+    $display("%0d reads of CONFIRM_COUNT_2 through frame %0d: %0d rises from %0d to %0d, %0d reads %s",
+             reads.size(), frame, rises_earliest.size(), base, final_count, between, "in between");
+    $display("%s CONFIRM_COUNT_2 read while hops raise it",
+             (error_count == errors_before) ? "PASS" : "FAIL");
+    context_text = "";
+  endtask
+
+  // A count read while the clear lowers it after run is cleared: at most
+  // its value at the stop, and never above the read before. A read above
+  // the value at the stop can only be a count that went below 0 and wrapped.
+  function automatic void check_held_read(input string name, input logic [31:0] value, input int at_stop,
+                                          inout int previous, inout int between, inout int wrapped,
+                                          inout int rose);
+    if (int'(value) > at_stop) begin
+      if (wrapped == 0) begin
+        error($sformatf("%s reads 0x%05h, above %0d, its value at the stop: the count went below 0 %s",
+                        name, value, at_stop, "and wrapped"));
+      end
+      wrapped++;
+    end else if (int'(value) > previous) begin
+      if (rose == 0) error($sformatf("%s rose from %0d to %0d with no hop", name, previous, value));
+      rose++;
+    end
+    if (int'(value) > 0 && int'(value) < at_stop) between++;
+    previous = int'(value);
+  endfunction
+
+  task automatic hold_at_zero_checks();
+    longint change;
+    longint written_2;
+    longint written;
+    int errors_before;
+    int at_stop;
+    int at_stop_2;
+    int set_in_bank[4];
+    int set_inside;
+    int done;
+    int left;
+    int left_2;
+    int planned;
+    int reads;
+    int reads_2;
+    int previous;
+    int previous_2;
+    int between;
+    int between_2;
+    int wrapped;
+    int wrapped_2;
+    int rose;
+    int rose_2;
+    logic [31:0] value;
+    logic [31:0] value_2;
+    logic [63:0] word;
+    string skipped;
+
+    errors_before = error_count;
+    context_text = "counts held at 0: ";
+    change = first_sample_edge + longint'(HOLD_FRAME) * FRAME_LENGTH;
+    if (clk_edge >= change - 100) error($sformatf("the checks before ran into frame %0d", HOLD_FRAME));
+
+    // The model up to the start of frame HOLD_FRAME, before its clear. No set
+    // bit of the column that it clears lies inside the old ranges, so the
+    // counts cannot fall before the ranges are written.
+    model_matcher(CHANNELS_MATCH, CHANNELS_CONFIRM);
+    model_confirmer(CHANNELS_CONFIRM, segment_channel, segment_channel_2, segment_threshold,
+                    longint'(HOLD_FRAME) * FRAME_LENGTH - 1);
+    at_stop = model_count;
+    at_stop_2 = model_count_2;
+    foreach (set_in_bank[bank]) set_in_bank[bank] = 0;
+    set_inside = 0;
+    planned = 0;
+    for (int bin = 0; bin < BINS; bin++) begin
+      if (!model_history[bin][HOLD_EPOCH]) continue;
+      if (in_range(bin, segment_channel) || in_range(bin, segment_channel_2)) set_inside++;
+      if (in_range(bin, HOLD_RANGE)) set_in_bank[bin % 4]++;
+    end
+    foreach (set_in_bank[bank]) planned += set_in_bank[bank];
+    if (set_inside != 0 || planned != hold_bins.size() + hold_early_bins.size()) begin
+      error($sformatf("epoch %0d holds %0d set bits inside the old ranges and %0d in bins %0d to %0d%s",
+                      HOLD_EPOCH, set_inside, planned, HOLD_LOW, HOLD_HIGH,
+                      $sformatf(", planned 0 and %0d", hold_bins.size() + hold_early_bins.size())));
+    end
+
+    // Run cleared just after the clear has started, then both ranges
+    wait_edge(change);
+    set_run(1'b0);
+    reg_write(ADDRESS_CHANNEL_2, HOLD_RANGE);
+    written_2 = clk_edge - change;
+    reg_write(ADDRESS_CHANNEL, HOLD_RANGE);
+    written = clk_edge - change;
+    case_running = 1'b0;
+    stream_mode = STREAM_IDLE;
+
+    // Each bank reads and writes a word in two accesses at the least, so by
+    // the acknowledge of a range write, t cycles after the clear could
+    // start, it can have taken at most (t + 1) / 2 words and read one more.
+    done = int'((written_2 + 1) / 2) + 1;
+    left_2 = 0;
+    foreach (set_in_bank[bank]) left_2 += (set_in_bank[bank] > done) ? set_in_bank[bank] - done : 0;
+    done = int'((written + 1) / 2) + 1;
+    left = 0;
+    foreach (set_in_bank[bank]) left += (set_in_bank[bank] > done) ? set_in_bank[bank] - done : 0;
+    skipped = "";
+    foreach (hold_skipped_bins[i]) begin
+      skipped = {skipped, (i == 0) ? "" : ", ", $sformatf("%0d", hold_skipped_bins[i])};
+    end
+    $display("counts held at 0: bins %0d to %0d, %0d set in epoch %0d and %0d without a pulse (%s)",
+             HOLD_LOW, HOLD_HIGH, planned, HOLD_EPOCH, hold_skipped_bins.size(), skipped);
+    $display("counts held at 0: run cleared as frame %0d starts, %s %0d and %0d cycles after its start",
+             HOLD_FRAME, "CHANNEL_2 and CHANNEL written", written_2, written);
+    $display("counts held at 0: the clear has at least %0d and %0d set bits of bins %0d to %0d %s",
+             left_2, left, HOLD_LOW, HOLD_HIGH, "left (CHANNEL_2, CHANNEL)");
+    if (left_2 <= at_stop_2 || left <= at_stop) begin
+      error($sformatf("at least %0d and %0d set bits left against counts of %0d and %0d: %s",
+                      left_2, left, at_stop_2, at_stop,
+                      "the clear cannot be shown to take the counts below 0"));
+    end
+
+    // Both counts while the clear goes on, the second at every read and the
+    // first at every fourth
+    previous = at_stop;
+    previous_2 = at_stop_2;
+    between = 0;
+    between_2 = 0;
+    wrapped = 0;
+    wrapped_2 = 0;
+    rose = 0;
+    rose_2 = 0;
+    reads = 0;
+    reads_2 = 0;
+    while (clk_edge < change + FRAME_LENGTH) begin
+      reg_read(ADDRESS_CONFIRM_COUNT_2, value_2);
+      check_held_read("CONFIRM_COUNT_2", value_2, at_stop_2, previous_2, between_2, wrapped_2, rose_2);
+      reads_2++;
+      if (reads_2 % 4 == 0) begin
+        reg_read(ADDRESS_CONFIRM_COUNT, value);
+        check_held_read("CONFIRM_COUNT", value, at_stop, previous, between, wrapped, rose);
+        reads++;
+      end
+    end
+    if (wrapped > 1 || wrapped_2 > 1) begin
+      error($sformatf("%0d of %0d reads of CONFIRM_COUNT and %0d of %0d of CONFIRM_COUNT_2 were wrapped",
+                      wrapped, reads, wrapped_2, reads_2));
+    end
+    if (rose > 1 || rose_2 > 1) error($sformatf("the counts rose at %0d and %0d reads", rose, rose_2));
+
+    // Once the clear is over: both counts 0, the column clear, the ranges taken
+    reg_read(ADDRESS_CONFIRM_COUNT, value);
+    reg_read(ADDRESS_CONFIRM_COUNT_2, value_2);
+    if (value != 32'h0 || value_2 != 32'h0) begin
+      error($sformatf("CONFIRM_COUNT reads 0x%05h and CONFIRM_COUNT_2 0x%05h once the clear is %s",
+                      value, value_2, "over, expected 0 and 0"));
+    end
+    $display("counts held at 0: CONFIRM_COUNT %0d at the stop, %0d reads (%0d in between), %s",
+             at_stop, reads, between, $sformatf("0x%05h at the end", value));
+    $display("counts held at 0: CONFIRM_COUNT_2 %0d at the stop, %0d reads (%0d in between), %s",
+             at_stop_2, reads_2, between_2, $sformatf("0x%05h at the end", value_2));
+    reg_check(ADDRESS_FRAME, 32'(HOLD_FRAME), '1, "FRAME after the stop");
+    reg_check(ADDRESS_CONTROL, 32'h0, '1, "CONTROL after the stop");
+    reg_check(ADDRESS_CHANNEL, HOLD_RANGE, '1, "CHANNEL written after the stop");
+    reg_check(ADDRESS_CHANNEL_2, HOLD_RANGE, '1, "CHANNEL_2 written after the stop");
+    reg_check(ADDRESS_STATUS, 32'h0, STATUS_CONFIG_ERROR, "config_error after the range writes");
+    model_confirmer(CHANNELS_CONFIRM, segment_channel, segment_channel_2, segment_threshold,
+                    longint'(HOLD_FRAME) * FRAME_LENGTH);
+    for (int bin = 0; bin < BINS; bin++) begin
+      if (!in_range(bin, HOLD_RANGE) && bin % 16 != 5) continue;
+      read_wide(HISTORY_WINDOW + 16'(2 * bin), bin % 2 == 1, word);
+      if (word !== model_history[bin]) begin
+        error($sformatf("visit history of bin %0d reads %h after the clear, expected %h", bin, word,
+                        model_history[bin]));
+      end
+    end
+
+    // and still 0 when read again
+    reg_check(ADDRESS_CONFIRM_COUNT, 32'h0, '1, "CONFIRM_COUNT read again");
+    reg_check(ADDRESS_CONFIRM_COUNT_2, 32'h0, '1, "CONFIRM_COUNT_2 read again");
+    context_text = "";
+    $display("%s counts held at 0 (%0d cycles, %0d errors)",
+             (error_count == errors_before) ? "PASS" : "FAIL", clk_edge - change,
+             error_count - errors_before);
+  endtask
+
   task automatic channels_checks();
     int carriers[$];
     logic [31:0] refused;
@@ -2670,16 +3002,23 @@
     // hops inside both take both counts to the threshold in one cycle.
     // With epochs of one frame the clear of frame 73 takes the first hops
     // back while bins 416 and 250 hop again, and that of frame 77 the
-    // second group.
-    new_segment(81);
+    // second group. For dfs_metal the bins of HOLD_RANGE, outside both
+    // ranges, hop in frame HOLD_EPOCH and those of the rise group inside
+    // CHANNEL_2 alone in the frame after; see hold_at_zero_checks.
+    new_segment(HOLD_FRAME + 1);
     carriers = '{416, 464, 512};
     add_pulse(6, carriers);
     carriers = '{250, 300, 521, 404, 700, 760, 100, 900, 200, 802};
     add_pulse(10, carriers);
+    hold_plan(hold_bins, hold_early_bins, hold_skipped_bins);
+    add_pulse(HOLD_EPOCH - 5, hold_early_bins);
+    add_pulse(HOLD_EPOCH - 4, hold_bins, 1'b1);
+    add_pulse(HOLD_EPOCH - 3, hold_rise_bins, 1'b1);
     carriers = '{201, 801, 522, 403};
     add_pulse(16, carriers);
     carriers = '{416, 250};
     add_pulse(69, carriers);
+    history_skips_hold = 1'b1;
     start_segment(32'h0209_00C9, 1'b1, refused, 32'd3);
     wait_frame(11);
     check_segment("both counts at once", 1'b0);
@@ -2701,6 +3040,9 @@
     reached_at_clear = model_reached;
     reg_check(ADDRESS_STATUS, STATUS_CONFIRMED_2, STATUS_STICKY, "STATUS after clearing confirmed");
 
+    // The rise group raises the second count through frame HOLD_EPOCH + 1
+    read_count_2_through_hops(HOLD_EPOCH + 1);
+
     wait_frame(22);
     check_segment("overlapping ranges", 1'b1);
     if (model_shared_hops < 5 || model_outside_hops == 0) begin
@@ -2718,6 +3060,11 @@
       error("second hops cleared: the clear did not meet the hops as planned");
     end
 
+    // Run cleared in frame HOLD_FRAME while its clear is under way, and both
+    // ranges written: the counts must hold at 0
+    hold_at_zero_checks();
+    history_skips_hold = 1'b0;
+
     // rst_n resets the second range, its count and confirmed_2
     case_running = 1'b0;
     pulse_resets(1'b1, 1'b0, RESET_NS);
