// Window confirmer. Each hop sets its bin's bit of the current epoch in the
// visit history by read-modify-write, and the count of set bits inside the
// channel rises on every 0-to-1 change; an event fires when it reaches the
// threshold. Ahead of the next epoch, a clear walks all four banks in the
// cycles that hops leave free and takes the next epoch's bits out, lowering
// the count as it goes, never below 0. A second count does the same for a second channel
// range, and either count reaching the threshold fires the event. A register
// read takes what is left, and wins over the clear after a long wait.
module window_confirmer
  import dfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic start,
  output logic sweep_busy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t settings,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic frame_tick,
  input  logic [15:0] frame_index,

  // Hops
  input  logic hop_valid,
  input  logic [9:0] hop_bin,

  // Count and events
  output logic confirm_event,
  output logic confirm_event_2,
  output logic [16:0] count,
  output logic [16:0] count_2,
  output logic [31:0] confirmations,

  // Register window
  input  logic history_window_req,
  input  logic [9:0] history_window_bin,
  output logic history_window_ack,
  output logic [63:0] history_window_rdata
);

  localparam int BANKS = 4;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_HOP,
    KIND_CLEAR,
    KIND_WINDOW
  } kind_t;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_BUSY,
    CLEAR_PARKED
  } clear_phase_t;

  // Local copies of the settings
  logic [9:0] channel_low;
  logic [9:0] channel_high;
  logic [15:0] epoch_limit;
  logic [16:0] threshold;

  always_ff @(posedge clk) begin
    channel_low <= settings.channel_low;
    channel_high <= settings.channel_high;
    epoch_limit <= (settings.epoch_frames == 16'd0) ? 16'd0 : settings.epoch_frames - 16'd1;
    threshold <= settings.confirm_threshold;
  end

  // Epoch
  // Frame 0 starts epoch 0; every later frame_tick moves the position on.
  logic frame_seen;
  logic [15:0] epoch_position;
  logic [5:0] epoch;
  logic [5:0] clear_bit;
  logic epoch_change;

  assign epoch_change = frame_tick & frame_seen & (epoch_position == epoch_limit);

  always_ff @(posedge clk) begin
    if (reset | start) begin
      frame_seen <= 1'b0;
      epoch_position <= '0;
      epoch <= '0;
      clear_bit <= 6'd1;
    end else if (frame_tick) begin
      frame_seen <= 1'b1;
      if (epoch_change) begin
        epoch_position <= '0;
        epoch <= epoch + 6'd1;
        clear_bit <= epoch + 6'd2;
      end else if (frame_seen) begin
        epoch_position <= epoch_position + 16'd1;
      end
    end
  end

  // Start sweep
  logic sweep_active;
  logic [7:0] sweep_address;

  assign sweep_busy = sweep_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b0;
    end else if (start) begin
      sweep_active <= 1'b1;
    end else if (sweep_address == 8'hFF) begin
      sweep_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
    end
  end

  // Hop pipeline
  // Stage 0 holds the hop and decides its read, stage 1 is the read, stage
  // 2 brings the word, stage 3 sets the bit and decides the write, which
  // follows in the next cycle. Hops come at least 5 cycles apart, so one set
  // of registers serves them all.
  logic [3:0] hop_stage;
  logic [9:0] hop_target;
  logic [5:0] hop_epoch;
  logic hop_in_channel;
  logic hop_in_channel_2;
  logic hop_increment;
  logic hop_increment_2;
  logic [1:0] hop_bank;
  logic [7:0] hop_address;

  assign hop_bank = hop_target[1:0];
  assign hop_address = hop_target[9:2];

  always_ff @(posedge clk) begin
    if (reset | start) begin
      hop_stage <= '0;
    end else begin
      hop_stage <= {hop_stage[2:0], hop_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (hop_valid) begin
      hop_target <= hop_bin;
    end
    if (hop_stage[0]) begin
      hop_epoch <= epoch;
      hop_in_channel <= (hop_target >= channel_low) & (hop_target <= channel_high);
      hop_in_channel_2 <= (hop_target >= settings.channel_low_2) & (hop_target <= settings.channel_high_2);
    end
  end

  // Register window request
  logic window_pending;
  logic window_issued;
  logic [6:0] window_wait;
  logic window_starved;
  logic [1:0] window_bank;
  logic [7:0] window_address;

  assign window_bank = history_window_bin[1:0];
  assign window_address = history_window_bin[9:2];
  assign window_starved = &window_wait;

  // Bank state
  logic [BANKS-1:0] memory_enable;
  logic [BANKS-1:0] memory_write;
  logic [BANKS-1:0][7:0] memory_address;
  logic [BANKS-1:0][63:0] memory_write_data;
  logic [BANKS-1:0][63:0] memory_read_data;
  logic [BANKS-1:0][63:0] read_word;
  logic [BANKS-1:0] capture;
  kind_t [BANKS-1:0] access_kind;
  kind_t [BANKS-1:0] capture_kind;
  kind_t [BANKS-1:0] modify_kind;
  clear_phase_t [BANKS-1:0] clear_phase;
  logic [BANKS-1:0][7:0] clear_pointer;
  logic [BANKS-1:0] clear_pending;
  logic [BANKS-1:0] clear_decrement;
  logic [BANKS-1:0] clear_decrement_2;
  logic [BANKS-1:0] count_decrement;
  logic [BANKS-1:0] count_decrement_2;

  // Bit masks
  logic [63:0] hop_mask;
  logic [63:0] clear_mask;
  logic [63:0] hop_word;
  logic hop_old_bit;

  assign hop_mask = 64'd1 << hop_epoch;
  assign clear_mask = 64'd1 << clear_bit;
  assign hop_word = read_word[hop_bank];
  assign hop_old_bit = |(hop_word & hop_mask);

  // Access decisions, made a cycle ahead of the access
  logic [BANKS-1:0] next_enable;
  logic [BANKS-1:0] next_write;
  logic [BANKS-1:0][7:0] next_address;
  kind_t [BANKS-1:0] next_kind;
  logic [BANKS-1:0] load_write_data;
  logic [BANKS-1:0][63:0] next_write_data;
  logic [BANKS-1:0] clear_abandon;
  logic [BANKS-1:0] clear_modify;
  logic [BANKS-1:0] clear_write;
  logic [BANKS-1:0] clear_read;
  logic [BANKS-1:0] clear_old_bit;
  logic [BANKS-1:0] clear_in_channel;
  logic [BANKS-1:0] clear_in_channel_2;
  logic [BANKS-1:0] window_read;
  logic [BANKS-1:0] window_done;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic hop_read_here;
      logic hop_write_here;
      logic hop_holds_word;
      logic clear_write_ready;
      logic clear_read_ready;
      logic window_here;
      logic [9:0] clear_bin;

      hop_read_here = hop_stage[0] & (hop_bank == 2'(b));
      hop_write_here = hop_stage[3] & (hop_bank == 2'(b));

      // A hop that has been read and not yet written owns its word
      hop_holds_word = (|hop_stage[2:0]) & (hop_bank == 2'(b)) & (hop_address == clear_pointer[b]);

      // A hop reading the word of a clear in flight abandons that clear
      clear_abandon[b] = (clear_phase[b] != CLEAR_IDLE) & hop_read_here
                       & (hop_address == clear_pointer[b]);
      clear_modify[b] = (modify_kind[b] == KIND_CLEAR) & ~clear_abandon[b];
      clear_write_ready = clear_modify[b] | ((clear_phase[b] == CLEAR_PARKED) & ~clear_abandon[b]);
      clear_read_ready = clear_pending[b] & (clear_phase[b] == CLEAR_IDLE) & ~hop_holds_word
                       & ~epoch_change;
      window_here = window_pending & ~window_issued & (window_bank == 2'(b));

      clear_bin = {clear_pointer[b], 2'(b)};
      clear_old_bit[b] = |(read_word[b] & clear_mask);
      clear_in_channel[b] = (clear_bin >= channel_low) & (clear_bin <= channel_high);
      clear_in_channel_2[b] = (clear_bin >= settings.channel_low_2) & (clear_bin <= settings.channel_high_2);

      next_enable[b] = 1'b1;
      next_write[b] = 1'b0;
      next_address[b] = clear_pointer[b];
      next_kind[b] = KIND_NONE;
      clear_write[b] = 1'b0;
      clear_read[b] = 1'b0;
      window_read[b] = 1'b0;
      if (start) begin
        next_enable[b] = 1'b0;
      end else if (sweep_active) begin
        next_write[b] = 1'b1;
        next_address[b] = sweep_address;
      end else if (hop_write_here) begin
        next_write[b] = 1'b1;
        next_address[b] = hop_address;
      end else if (hop_read_here) begin
        next_address[b] = hop_address;
        next_kind[b] = KIND_HOP;
      end else if (clear_write_ready) begin
        next_write[b] = 1'b1;
        clear_write[b] = 1'b1;
      end else if (window_here & window_starved) begin
        next_address[b] = window_address;
        next_kind[b] = KIND_WINDOW;
        window_read[b] = 1'b1;
      end else if (clear_read_ready) begin
        next_kind[b] = KIND_CLEAR;
        clear_read[b] = 1'b1;
      end else if (window_here) begin
        next_address[b] = window_address;
        next_kind[b] = KIND_WINDOW;
        window_read[b] = 1'b1;
      end else begin
        next_enable[b] = 1'b0;
      end

      // Write data: zero for the sweep, the hop's word, or the clear's word,
      // which waits in these flops when a hop takes the next cycle
      load_write_data[b] = sweep_active | hop_write_here | clear_modify[b];
      next_write_data[b] = (read_word[b] | (hop_write_here ? hop_mask : 64'd0))
                         & ~(clear_modify[b] ? clear_mask : 64'd0)
                         & {64{~sweep_active}};

      window_done[b] = modify_kind[b] == KIND_WINDOW;
    end
  end

  // Memory ports
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic write_data_clock;
    logic read_word_clock;
    logic [63:0] write_data;
    logic [63:0] word;

    assign memory_write_data[b] = write_data;
    assign read_word[b] = word;

    always_ff @(posedge clk) begin
      if (reset) begin
        memory_enable[b] <= 1'b0;
        memory_write[b] <= 1'b0;
      end else begin
        memory_enable[b] <= next_enable[b];
        memory_write[b] <= next_write[b];
      end
    end

    always_ff @(posedge clk) begin
      memory_address[b] <= next_address[b];
    end

    clock_gate u_write_data_gate (
      .clk(clk),
      .enable(load_write_data[b]),
      .reset(reset),
      .test_enable(test_enable),
      .gated_clk(write_data_clock)
    );

    always_ff @(posedge write_data_clock) begin
      write_data <= next_write_data[b];
    end

    // Read data goes straight into its flop in the cycle after a read
    always_ff @(posedge clk) begin
      if (reset) begin
        capture[b] <= 1'b0;
      end else begin
        capture[b] <= memory_enable[b] & ~memory_write[b];
      end
    end

    clock_gate u_read_word_gate (
      .clk(clk),
      .enable(capture[b]),
      .reset(reset),
      .test_enable(test_enable),
      .gated_clk(read_word_clock)
    );

    always_ff @(posedge read_word_clock) begin
      word <= memory_read_data[b];
    end
  end

  sram_256x64 u_history_bank_0 (
    .clk(clk),
    .enable(memory_enable[0]),
    .write(memory_write[0]),
    .address(memory_address[0]),
    .write_data(memory_write_data[0]),
    .read_data(memory_read_data[0])
  );

  sram_256x64 u_history_bank_1 (
    .clk(clk),
    .enable(memory_enable[1]),
    .write(memory_write[1]),
    .address(memory_address[1]),
    .write_data(memory_write_data[1]),
    .read_data(memory_read_data[1])
  );

  sram_256x64 u_history_bank_2 (
    .clk(clk),
    .enable(memory_enable[2]),
    .write(memory_write[2]),
    .address(memory_address[2]),
    .write_data(memory_write_data[2]),
    .read_data(memory_read_data[2])
  );

  sram_256x64 u_history_bank_3 (
    .clk(clk),
    .enable(memory_enable[3]),
    .write(memory_write[3]),
    .address(memory_address[3]),
    .write_data(memory_write_data[3]),
    .read_data(memory_read_data[3])
  );

  // Access kinds follow the read to the cycle in which its word is in
  // read_word. An abandoned or restarted clear is taken out of the line.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic drop_clear;
      drop_clear = clear_abandon[b] | epoch_change | start;
      if (reset) begin
        access_kind[b] <= KIND_NONE;
        capture_kind[b] <= KIND_NONE;
        modify_kind[b] <= KIND_NONE;
      end else begin
        access_kind[b] <= (drop_clear & (next_kind[b] == KIND_CLEAR)) ? KIND_NONE : next_kind[b];
        capture_kind[b] <= (drop_clear & (access_kind[b] == KIND_CLEAR)) ? KIND_NONE : access_kind[b];
        modify_kind[b] <= (drop_clear & (capture_kind[b] == KIND_CLEAR)) ? KIND_NONE : capture_kind[b];
      end
    end
  end

  // Clear walk, one word in flight in each bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset | start) begin
        clear_phase[b] <= CLEAR_IDLE;
        clear_pending[b] <= 1'b0;
        clear_pointer[b] <= '0;
      end else if (epoch_change) begin
        clear_phase[b] <= CLEAR_IDLE;
        clear_pending[b] <= 1'b1;
        clear_pointer[b] <= '0;
      end else if (clear_write[b]) begin
        clear_phase[b] <= CLEAR_IDLE;
        clear_pending[b] <= clear_pointer[b] != 8'hFF;
        clear_pointer[b] <= clear_pointer[b] + 8'd1;
      end else if (clear_modify[b]) begin
        clear_phase[b] <= CLEAR_PARKED;
      end else if (clear_abandon[b]) begin
        clear_phase[b] <= CLEAR_IDLE;
      end else if (clear_read[b]) begin
        clear_phase[b] <= CLEAR_BUSY;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (clear_modify[b]) begin
        clear_decrement[b] <= clear_old_bit[b] & clear_in_channel[b];
        clear_decrement_2[b] <= clear_old_bit[b] & clear_in_channel_2[b];
      end
    end
  end

  // Count changes, timed with their writes
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset | start) begin
        count_decrement[b] <= 1'b0;
        count_decrement_2[b] <= 1'b0;
      end else begin
        count_decrement[b] <= clear_write[b]
                            & (clear_modify[b] ? clear_old_bit[b] & clear_in_channel[b] : clear_decrement[b]);
        count_decrement_2[b] <= clear_write[b]
                              & (clear_modify[b] ? clear_old_bit[b] & clear_in_channel_2[b] : clear_decrement_2[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      hop_increment <= 1'b0;
      hop_increment_2 <= 1'b0;
    end else begin
      hop_increment <= hop_stage[3] & hop_in_channel & ~hop_old_bit;
      hop_increment_2 <= hop_stage[3] & hop_in_channel_2 & ~hop_old_bit;
    end
  end

  // Register window
  always_ff @(posedge clk) begin
    if (reset) begin
      window_pending <= 1'b0;
      window_issued <= 1'b0;
      window_wait <= '0;
    end else if (history_window_ack) begin
      window_pending <= 1'b0;
      window_issued <= 1'b0;
      window_wait <= '0;
    end else begin
      if (history_window_req) begin
        window_pending <= 1'b1;
      end
      if (|window_read) begin
        window_issued <= 1'b1;
      end
      if (window_pending & ~window_issued & ~window_starved) begin
        window_wait <= window_wait + 7'd1;
      end
    end
  end

  logic window_clock;

  clock_gate u_window_gate (
    .clk(clk),
    .enable(|window_done),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int b = 0; b < BANKS; b++) begin
      if (window_done[b]) begin
        history_window_rdata <= read_word[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history_window_ack <= 1'b0;
    end else begin
      history_window_ack <= |window_done;
    end
  end

  // Count
  logic [2:0] decrements;
  logic count_enable;
  logic count_clock;
  logic reached;

  logic count_floor;

  assign decrements = 3'(count_decrement[0]) + 3'(count_decrement[1])
                    + 3'(count_decrement[2]) + 3'(count_decrement[3]);
  assign count_enable = hop_increment | (|count_decrement) | start;

  // A fall below 0 leaves the count at 0
  assign count_floor = {1'b0, count} + 18'(hop_increment) < 18'(decrements);

  // A hop's rise counts ahead of falls in the same cycle
  assign reached = hop_increment & (count + 17'd1 == threshold);

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset | start | count_floor) begin
      count <= '0;
    end else begin
      count <= count + 17'(hop_increment) - 17'(decrements);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      confirm_event <= 1'b0;
    end else begin
      confirm_event <= reached;
    end
  end

  // Second count, on the second range
  logic [2:0] decrements_2;
  logic count_2_enable;
  logic count_2_clock;
  logic reached_2;

  logic count_2_floor;

  assign decrements_2 = 3'(count_decrement_2[0]) + 3'(count_decrement_2[1])
                      + 3'(count_decrement_2[2]) + 3'(count_decrement_2[3]);
  assign count_2_enable = hop_increment_2 | (|count_decrement_2) | start;
  assign count_2_floor = {1'b0, count_2} + 18'(hop_increment_2) < 18'(decrements_2);
  assign reached_2 = hop_increment_2 & (count_2 + 17'd1 == threshold);

  clock_gate u_count_2_gate (
    .clk(clk),
    .enable(count_2_enable),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(count_2_clock)
  );

  always_ff @(posedge count_2_clock) begin
    if (reset | start | count_2_floor) begin
      count_2 <= '0;
    end else begin
      count_2 <= count_2 + 17'(hop_increment_2) - 17'(decrements_2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      confirm_event_2 <= 1'b0;
    end else begin
      confirm_event_2 <= reached_2;
    end
  end

  // Confirmations, one for each event of either count
  logic confirmations_clock;

  clock_gate u_confirmations_gate (
    .clk(clk),
    .enable(confirm_event | confirm_event_2 | start),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(confirmations_clock)
  );

  always_ff @(posedge confirmations_clock) begin
    if (reset | start) begin
      confirmations <= '0;
    end else begin
      confirmations <= confirmations + 32'd1;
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

  // Checks
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(hop_valid && (|hop_stage[3:0])))
        else $error("hops closer than 5 cycles");
      assert (!(hop_valid && sweep_active))
        else $error("hop during the start sweep");
      assert (!(epoch_change && (|clear_pending)))
        else $error("epoch clear not finished at the epoch change");
      assert (!(frame_tick && !frame_seen && frame_index != 16'd0))
        else $error("first frame after the start is not frame 0");
      for (int b = 0; b < BANKS; b++) begin
        assert (!(clear_modify[b] && hop_stage[3] && hop_bank == 2'(b)))
          else $error("clear and hop both load the write data");
        assert (!(clear_phase[b] == CLEAR_PARKED && hop_stage[3] && hop_bank == 2'(b)))
          else $error("hop write data would overwrite a waiting clear");
      end
    end
  end
`endif

endmodule
