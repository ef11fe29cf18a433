// Register block on clk, serving one access from the bridge at a time. The
// cycle of access_valid decodes the address: register writes take effect at
// its end and register reads pass a first mux stage, so access_done follows
// one cycle later. Window reads fetch the whole memory word from its owner
// into a snapshot and answer from it, and a read of another part of the
// same word is answered from the snapshot without a fetch.
module control_registers
  import dfs_pkg::*;
#(
  parameter int SLOT_COUNT = SLOTS
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // Bridge
  input  logic access_valid,
  input  logic access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,

  // Configuration
  output settings_t settings,
  output logic run,
  output logic start,

  // Status and counters
  input  logic [15:0] frame_index,
  input  logic [31:0] gap_count,
  input  logic sweep_busy,
  input  logic [10:0] log_write_pointer,
  input  logic [10:0] log_read_pointer,
  input  logic [31:0] log_overflows,
  input  logic log_overflow_event,
  input  logic [31:0] log_busy_cycles,
  input  logic [31:0] bursts_taken,
  input  logic [31:0] hop_total,
  input  logic [31:0] dropped_bursts,
  input  logic [16:0] confirm_count,
  input  logic [16:0] confirm_count_2,
  input  logic [31:0] confirmations,
  input  logic confirm_event,
  input  logic confirm_event_2,

  // Coefficient window
  output logic coef_window_req,
  output logic coef_window_write,
  output logic [9:0] coef_window_address,
  output logic [63:0] coef_window_wdata,
  input  logic coef_window_ack,
  input  logic [63:0] coef_window_rdata,

  // Twiddle window
  output logic twiddle_window_req,
  output logic twiddle_window_write,
  output logic [8:0] twiddle_window_address,
  output logic [63:0] twiddle_window_wdata,
  input  logic twiddle_window_ack,
  input  logic [63:0] twiddle_window_rdata,

  // Per-bin state window
  output logic state_window_req,
  output logic [9:0] state_window_bin,
  input  logic state_window_ack,
  input  logic [127:0] state_window_rdata,

  // Burst log window
  output logic log_window_req,
  output logic [9:0] log_window_entry,
  input  logic log_window_ack,
  input  logic [63:0] log_window_rdata,

  // Visit history window
  output logic history_window_req,
  output logic [9:0] history_window_bin,
  input  logic history_window_ack,
  input  logic [63:0] history_window_rdata
);

  // Address spaces
  logic register_space;
  logic coef_space;
  logic twiddle_space;
  logic state_space;
  logic log_space;
  logic history_space;
  logic loadable_space;

  assign register_space = access_address[15:5] == 11'd0;
  assign coef_space = access_address[15:11] == 5'b00010;
  assign twiddle_space = access_address[15:10] == 6'b000110;
  assign state_space = access_address[15:12] == 4'b0010;
  assign log_space = access_address[15:11] == 5'b01000;
  assign history_space = access_address[15:11] == 5'b01010;
  assign loadable_space = coef_space | twiddle_space;

  // Write decode
  logic write_access;
  logic control_write;
  logic status_write;
  logic perf_write;
  logic setting_access;
  logic detect_write;
  logic burst_write;
  logic match_write;
  logic confirm_write;
  logic channel_write;
  logic channel_2_write;
  logic threshold_write;
  logic hold_write;
  logic memory_write;
  logic refused_write;

  assign write_access = access_valid & access_write;
  assign control_write = write_access & (access_address == ADDRESS_CONTROL);
  assign status_write = write_access & (access_address == ADDRESS_STATUS);
  assign perf_write = write_access & (access_address == ADDRESS_PERF_CAPTURE);

  assign setting_access = (access_address == ADDRESS_DETECT)
                        | (access_address == ADDRESS_BURST)
                        | (access_address == ADDRESS_MATCH)
                        | (access_address == ADDRESS_CONFIRM)
                        | (access_address == ADDRESS_CHANNEL)
                        | (access_address == ADDRESS_CHANNEL_2)
                        | (access_address == ADDRESS_CONFIRM_THRESHOLD);

  assign detect_write = write_access & ~run & (access_address == ADDRESS_DETECT);
  assign burst_write = write_access & ~run & (access_address == ADDRESS_BURST);
  assign match_write = write_access & ~run & (access_address == ADDRESS_MATCH);
  assign confirm_write = write_access & ~run & (access_address == ADDRESS_CONFIRM);
  assign channel_write = write_access & ~run & (access_address == ADDRESS_CHANNEL);
  assign channel_2_write = write_access & ~run & (access_address == ADDRESS_CHANNEL_2);
  assign threshold_write = write_access & ~run & (access_address == ADDRESS_CONFIRM_THRESHOLD);

  // Half 0 of a 64-bit word is held; half 1 writes the word
  assign hold_write = write_access & ~run & loadable_space & ~access_address[0];
  assign memory_write = write_access & ~run & loadable_space & access_address[0];
  assign refused_write = write_access & run & (setting_access | loadable_space);

  // Run and start
  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= control_write & access_wdata[0] & ~run;
      if (control_write) begin
        run <= access_wdata[0];
      end
    end
  end

  // Status
  logic confirmed;
  logic confirmed_2;
  logic config_error;
  logic log_overflowed;
  logic [31:0] status_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      confirmed <= 1'b0;
      confirmed_2 <= 1'b0;
      config_error <= 1'b0;
      log_overflowed <= 1'b0;
    end else begin
      confirmed <= confirm_event | (confirmed & ~(status_write & access_wdata[0]));
      confirmed_2 <= confirm_event_2 | (confirmed_2 & ~(status_write & access_wdata[4]));
      config_error <= refused_write | (config_error & ~(status_write & access_wdata[1]));
      log_overflowed <= log_overflow_event | (log_overflowed & ~(status_write & access_wdata[3]));
    end
  end

  assign status_word = {27'd0, confirmed_2, log_overflowed, sweep_busy, config_error, confirmed};

  // Settings, each clocked only when written
  logic detect_clock;
  logic burst_clock;
  logic match_clock;
  logic confirm_clock;
  logic channel_clock;
  logic channel_2_clock;
  logic threshold_clock;
  logic [31:0] detect;
  logic [16:0] burst;
  logic [31:0] match;
  logic [21:0] confirm;
  logic [9:0] channel_low;
  logic [9:0] channel_high;
  logic [9:0] channel_low_2;
  logic [9:0] channel_high_2;
  logic [16:0] confirm_threshold;

  clock_gate u_detect_gate (
    .clk(clk),
    .enable(detect_write),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(detect_clock)
  );

  clock_gate u_burst_gate (
    .clk(clk),
    .enable(burst_write),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(burst_clock)
  );

  clock_gate u_match_gate (
    .clk(clk),
    .enable(match_write),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(match_clock)
  );

  clock_gate u_confirm_gate (
    .clk(clk),
    .enable(confirm_write),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(confirm_clock)
  );

  clock_gate u_channel_gate (
    .clk(clk),
    .enable(channel_write),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(channel_clock)
  );

  clock_gate u_channel_2_gate (
    .clk(clk),
    .enable(channel_2_write),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(channel_2_clock)
  );

  clock_gate u_threshold_gate (
    .clk(clk),
    .enable(threshold_write),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(threshold_clock)
  );

  always_ff @(posedge detect_clock) begin
    if (reset) begin
      detect <= RESET_DETECT;
    end else begin
      detect <= access_wdata;
    end
  end

  always_ff @(posedge burst_clock) begin
    if (reset) begin
      burst <= RESET_BURST[16:0];
    end else begin
      burst <= access_wdata[16:0];
    end
  end

  always_ff @(posedge match_clock) begin
    if (reset) begin
      match <= RESET_MATCH;
    end else begin
      match <= access_wdata;
    end
  end

  always_ff @(posedge confirm_clock) begin
    if (reset) begin
      confirm <= RESET_CONFIRM[21:0];
    end else begin
      confirm <= access_wdata[21:0];
    end
  end

  always_ff @(posedge channel_clock) begin
    if (reset) begin
      channel_low <= RESET_CHANNEL[9:0];
      channel_high <= RESET_CHANNEL[25:16];
    end else begin
      channel_low <= access_wdata[9:0];
      channel_high <= access_wdata[25:16];
    end
  end

  always_ff @(posedge channel_2_clock) begin
    if (reset) begin
      channel_low_2 <= RESET_CHANNEL_2[9:0];
      channel_high_2 <= RESET_CHANNEL_2[25:16];
    end else begin
      channel_low_2 <= access_wdata[9:0];
      channel_high_2 <= access_wdata[25:16];
    end
  end

  always_ff @(posedge threshold_clock) begin
    if (reset) begin
      confirm_threshold <= RESET_CONFIRM_THRESHOLD[16:0];
    end else begin
      confirm_threshold <= access_wdata[16:0];
    end
  end

  assign settings.holdoff_frames = detect[31:24];
  assign settings.train_frames = detect[23:16];
  assign settings.max_pulse_width = detect[15:12];
  assign settings.alpha = detect[11:8];
  assign settings.threshold = detect[7:0];
  assign settings.min_pulses = burst[16:12];
  assign settings.close_frames = burst[11:0];
  assign settings.stale_age = match[31:24];
  assign settings.tol_amp = match[23:20];
  assign settings.tol_width = match[19:16];
  assign settings.tol_pri = match[15:8];
  assign settings.tol_time = match[7:0];
  assign settings.min_hops = confirm[21:16];
  assign settings.epoch_frames = confirm[15:0];
  assign settings.channel_high = channel_high;
  assign settings.channel_low = channel_low;
  assign settings.channel_high_2 = channel_high_2;
  assign settings.channel_low_2 = channel_low_2;
  assign settings.confirm_threshold = confirm_threshold;

  // Performance copies, both taken at the same edge
  logic perf_clock;
  logic [31:0] perf_busy;
  logic [31:0] perf_taken;

  clock_gate u_perf_gate (
    .clk(clk),
    .enable(perf_write),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(perf_clock)
  );

  always_ff @(posedge perf_clock) begin
    if (reset) begin
      perf_busy <= 32'd0;
      perf_taken <= 32'd0;
    end else begin
      perf_busy <= log_busy_cycles;
      perf_taken <= bursts_taken;
    end
  end

  // Half-word hold for 64-bit window writes
  logic hold_clock;
  logic [31:0] write_hold;

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_write),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (reset) begin
      write_hold <= 32'd0;
    end else begin
      write_hold <= access_wdata;
    end
  end

  // Register read, first mux stage
  logic [31:0] register_mux;
  logic [31:0] register_value;

  always_comb begin
    case (access_address[4:0])
      ADDRESS_ID[4:0]: register_mux = BLOCK_ID;
      ADDRESS_CONTROL[4:0]: register_mux = {31'd0, run};
      ADDRESS_STATUS[4:0]: register_mux = status_word;
      ADDRESS_DETECT[4:0]: register_mux = detect;
      ADDRESS_BURST[4:0]: register_mux = {15'd0, burst};
      ADDRESS_MATCH[4:0]: register_mux = match;
      ADDRESS_CONFIRM[4:0]: register_mux = {10'd0, confirm};
      ADDRESS_CHANNEL[4:0]: register_mux = {6'd0, channel_high, 6'd0, channel_low};
      ADDRESS_CONFIRM_THRESHOLD[4:0]: register_mux = {15'd0, confirm_threshold};
      ADDRESS_SLOTS[4:0]: register_mux = 32'(SLOT_COUNT);
      ADDRESS_CHANNEL_2[4:0]: register_mux = {6'd0, channel_high_2, 6'd0, channel_low_2};
      ADDRESS_FRAME[4:0]: register_mux = {16'd0, frame_index};
      ADDRESS_GAP_COUNT[4:0]: register_mux = gap_count;
      ADDRESS_LOG_POINTERS[4:0]: register_mux = {5'd0, log_read_pointer, 5'd0, log_write_pointer};
      ADDRESS_LOG_OVERFLOWS[4:0]: register_mux = log_overflows;
      ADDRESS_HOPS[4:0]: register_mux = hop_total;
      ADDRESS_DROPPED_BURSTS[4:0]: register_mux = dropped_bursts;
      ADDRESS_CONFIRM_COUNT[4:0]: register_mux = {15'd0, confirm_count};
      ADDRESS_CONFIRMATIONS[4:0]: register_mux = confirmations;
      ADDRESS_PERF_BUSY[4:0]: register_mux = perf_busy;
      ADDRESS_PERF_TAKEN[4:0]: register_mux = perf_taken;
      ADDRESS_CONFIRM_COUNT_2[4:0]: register_mux = {15'd0, confirm_count_2};
      default: register_mux = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      register_value <= register_mux;
    end
  end

  // Window decode. A word is named by its address without the part bits.
  logic window_read;
  logic [14:0] word_tag;
  logic [1:0] part;
  logic snapshot_valid;
  logic [14:0] snapshot_tag;
  logic snapshot_hit;
  logic fetch;
  logic window_start;

  assign window_read = access_valid & ~access_write
                     & ((loadable_space & ~run) | state_space | log_space | history_space);
  assign word_tag = {access_address[15:2], access_address[1] & ~state_space};
  assign part = state_space ? access_address[1:0] : {1'b0, access_address[0]};
  assign snapshot_hit = snapshot_valid & (snapshot_tag == word_tag) & (part != 2'd0);
  assign fetch = window_read & ~snapshot_hit;
  assign window_start = fetch | memory_write;

  // Access sequencing
  logic register_read;
  logic [3:0] answer_part;
  logic fetching;
  logic waiting;
  logic window_ack;
  logic window_done;

  assign window_ack = coef_window_ack | twiddle_window_ack | state_window_ack
                    | log_window_ack | history_window_ack;
  assign window_done = waiting & window_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      access_done <= 1'b0;
      coef_window_req <= 1'b0;
      twiddle_window_req <= 1'b0;
      state_window_req <= 1'b0;
      log_window_req <= 1'b0;
      history_window_req <= 1'b0;
    end else begin
      access_done <= (access_valid & ~window_start) | window_done;
      if (window_start) begin
        waiting <= 1'b1;
      end else if (window_ack) begin
        waiting <= 1'b0;
      end
      coef_window_req <= window_start & coef_space;
      twiddle_window_req <= window_start & twiddle_space;
      state_window_req <= window_start & state_space;
      log_window_req <= window_start & log_space;
      history_window_req <= window_start & history_space;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      register_read <= ~access_write & register_space;
      answer_part <= {4{window_read}} & (4'b0001 << part);
      fetching <= fetch;
    end
  end

  // Window addresses and write data come straight from the bridge's
  // fields, which stay still until access_done.
  assign coef_window_write = access_write;
  assign coef_window_address = access_address[10:1];
  assign coef_window_wdata = {access_wdata, write_hold};
  assign twiddle_window_write = access_write;
  assign twiddle_window_address = access_address[9:1];
  assign twiddle_window_wdata = {access_wdata, write_hold};
  assign state_window_bin = access_address[11:2];
  assign log_window_entry = access_address[10:1];
  assign history_window_bin = access_address[10:1];

  // Snapshot
  logic snapshot_load;
  logic snapshot_clock;
  logic [127:0] window_word;
  logic [127:0] snapshot;

  assign snapshot_load = window_done & fetching;

  always_comb begin
    window_word = 128'd0;
    if (coef_window_ack) begin
      window_word[63:0] = coef_window_rdata;
    end else if (twiddle_window_ack) begin
      window_word[63:0] = twiddle_window_rdata;
    end else if (state_window_ack) begin
      window_word = state_window_rdata;
    end else if (log_window_ack) begin
      window_word[63:0] = log_window_rdata;
    end else if (history_window_ack) begin
      window_word[63:0] = history_window_rdata;
    end
  end

  clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_load),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= window_word;
  end

  // A memory write through a window may change the snapshot's word
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_valid <= 1'b0;
    end else if (memory_write || fetch) begin
      snapshot_valid <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      snapshot_tag <= word_tag;
    end
  end

  // Answer, selected by one-hot flops to keep the path to the bridge short
  always_comb begin
    access_rdata = {32{register_read}} & register_value;
    for (int index = 0; index < 4; index++) begin
      access_rdata = access_rdata | ({32{answer_part[index]}} & snapshot[32 * index +: 32]);
    end
  end

`ifndef SYNTHESIS
  // Checks count only once the reset has acted, since a random start state
  // means nothing before it
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // One access at a time, and one window ack per request
  always_ff @(posedge clk) begin
    if (checks_armed && !reset && access_valid) begin
      assert (!waiting && !access_done)
        else $error("register access arrived while another was in progress");
    end
    if (checks_armed && !reset && window_ack) begin
      assert (waiting)
        else $error("memory window acknowledged with no request out");
    end
  end
`endif

endmodule
