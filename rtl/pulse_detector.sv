// Pulse detector. Every bin's power is compared with the noise floor kept in
// the bin's 128-bit state word, the floor is updated by the frame's kind, and
// the burst correlator updates the bin's open burst. The word is read 2 cycles
// and written 9 cycles after bin_valid, so with a bin every second cycle each
// bank sees one read and one write in 8 cycles, and register window reads use
// the other cycles. Reports leave exactly 22 cycles after bin_valid.
module pulse_detector
  import dfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic start,
  output logic sweep_busy,
  input  settings_t settings,

  input  logic bin_valid,
  input  logic [9:0] bin_position,
  input  logic [15:0] bin_frame,
  input  logic bin_window_flagged,
  input  logic signed [BIN_WIDTH-1:0] bin_re,
  input  logic signed [BIN_WIDTH-1:0] bin_im,

  output logic burst_valid,
  output logic [63:0] burst_report,

  input  logic state_window_req,
  input  logic [9:0] state_window_bin,
  output logic state_window_ack,
  output logic [127:0] state_window_rdata
);

  localparam logic [1:0] KIND_BLANKED = 2'd0;
  localparam logic [1:0] KIND_SEED = 2'd1;
  localparam logic [1:0] KIND_TRAINING = 2'd2;
  localparam logic [1:0] KIND_DETECTING = 2'd3;

  // Reports wait from the correlator output in cycle 9 to burst_report in
  // cycle 22; bins are at least 2 cycles apart, so 6 slots hold them all.
  localparam int REPORT_DELAY = 12;
  localparam int REPORT_SLOTS = REPORT_DELAY / 2;

  typedef struct packed {
    logic [POWER_WIDTH-1:0] power;
    logic [4:0] amp;
    logic [3:0] max_width;
    logic [4:0] count;
    logic [11:0] pri;
    logic [TIME_WIDTH-1:0] last;
    logic [TIME_WIDTH-1:0] start;
    logic open;
    logic [3:0] width;
    logic in_pulse;
    logic [FLOOR_WIDTH-1:0] floor;
  } state_word_t;

  typedef struct packed {
    logic active;
    logic [1:0] kind;
    logic [TIME_WIDTH-1:0] frame;
    logic [9:0] position;
  } bin_tag_t;

  function automatic logic [9:0] reverse_bits(input logic [9:0] value);
    for (int i = 0; i < 10; i++) begin
      reverse_bits[i] = value[9 - i];
    end
  endfunction

  // Local copy of the settings, which change only while run is 0
  logic [7:0] threshold;
  logic [3:0] alpha;
  logic [3:0] max_pulse_width;
  logic [7:0] train_frames;
  logic [7:0] holdoff_frames;
  logic [11:0] close_frames;
  logic [4:0] min_pulses;

  always_ff @(posedge clk) begin
    threshold <= settings.threshold;
    alpha <= settings.alpha;
    max_pulse_width <= settings.max_pulse_width;
    train_frames <= settings.train_frames;
    holdoff_frames <= settings.holdoff_frames;
    close_frames <= settings.close_frames;
    min_pulses <= settings.min_pulses;
  end

  // Start sweep
  logic sweep_active;
  logic [7:0] sweep_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b0;
      sweep_word <= '0;
      sweep_busy <= 1'b0;
    end else begin
      sweep_busy <= start | sweep_active;
      if (start) begin
        sweep_active <= 1'b1;
        sweep_word <= '0;
      end else if (sweep_active) begin
        sweep_word <= sweep_word + 8'd1;
        if (sweep_word == 8'd255) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  // Stage 1: bin capture
  logic valid_1;
  logic [9:0] position_1;
  logic [15:0] frame_1;
  logic flagged_1;
  logic signed [BIN_WIDTH-1:0] re_1;
  logic signed [BIN_WIDTH-1:0] im_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= bin_valid & ~start;
    end
  end

  always_ff @(posedge clk) begin
    position_1 <= bin_position;
    frame_1 <= bin_frame;
    flagged_1 <= bin_window_flagged;
    re_1 <= bin_re;
    im_1 <= bin_im;
  end

  // Frame change and the first frames
  logic frame_seen;
  logic past_first_frames;
  logic [15:0] current_frame;
  logic active_1;
  logic new_frame_1;
  logic read_request;

  assign active_1 = past_first_frames | (frame_1 >= 16'd3);
  assign new_frame_1 = ~frame_seen | (frame_1 != current_frame);
  assign read_request = valid_1 & active_1 & ~sweep_active;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      frame_seen <= 1'b0;
      past_first_frames <= 1'b0;
    end else if (valid_1) begin
      frame_seen <= 1'b1;
      past_first_frames <= active_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      current_frame <= frame_1;
    end
  end

  // Magnitudes; a component of 2^20 or more saturates the power
  logic [BIN_WIDTH-1:0] magnitude_re;
  logic [BIN_WIDTH-1:0] magnitude_im;

  assign magnitude_re = re_1[BIN_WIDTH-1] ? BIN_WIDTH'(-re_1) : BIN_WIDTH'(re_1);
  assign magnitude_im = im_1[BIN_WIDTH-1] ? BIN_WIDTH'(-im_1) : BIN_WIDTH'(im_1);

  logic [8:2] valid_stage;
  bin_tag_t tag [2:8];

  logic first_frames_2;
  logic new_frame_2;
  logic flagged_2;
  logic [19:0] magnitude_re_2;
  logic [19:0] magnitude_im_2;
  logic [5:2] saturated;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage[8:2] <= '0;
    end else begin
      valid_stage <= {valid_stage[7:2], valid_1};
    end
  end

  always_ff @(posedge clk) begin
    tag[2] <= '{active: read_request, kind: KIND_BLANKED, frame: frame_1[TIME_WIDTH-1:0], position: position_1};
    first_frames_2 <= ~active_1;
    new_frame_2 <= new_frame_1;
    flagged_2 <= flagged_1;
    magnitude_re_2 <= magnitude_re[19:0];
    magnitude_im_2 <= magnitude_im[19:0];
    saturated[2] <= (|magnitude_re[BIN_WIDTH-1:20]) | (|magnitude_im[BIN_WIDTH-1:20]);
  end

  // Stage 2: frame kind, updated on the first bin of each frame
  logic [8:0] flag_distance;
  logic [8:0] flag_distance_next;
  logic [7:0] unblanked_frames;
  logic [1:0] frame_kind;
  logic frame_blanked;

  // The channelizer marks the first three frames too. They are blanked on
  // their own and start no hold-off, so their mark is ignored here; frame 3's
  // window still carries any flagged sample of frames 0 to 3.
  assign flag_distance_next = (flagged_2 && !first_frames_2) ? 9'd0 : (flag_distance[8] ? flag_distance : flag_distance + 9'd1);
  assign frame_blanked = first_frames_2 | (flag_distance_next <= {1'b0, holdoff_frames});

  always_ff @(posedge clk) begin
    if (reset || start) begin
      flag_distance <= 9'd256;
      unblanked_frames <= '0;
      frame_kind <= KIND_BLANKED;
    end else if (valid_stage[2] && new_frame_2) begin
      flag_distance <= flag_distance_next;
      if (frame_blanked) begin
        unblanked_frames <= '0;
        frame_kind <= KIND_BLANKED;
      end else begin
        if (unblanked_frames != 8'd255) begin
          unblanked_frames <= unblanked_frames + 8'd1;
        end
        if (unblanked_frames == 8'd0) begin
          frame_kind <= KIND_SEED;
        end else if (unblanked_frames < train_frames) begin
          frame_kind <= KIND_TRAINING;
        end else begin
          frame_kind <= KIND_DETECTING;
        end
      end
    end
  end

  // Stage 2: partial squares, each as two products of 10 by 5 bits
  logic [9:0] re_high;
  logic [9:0] re_low;
  logic [9:0] im_high;
  logic [9:0] im_low;
  logic [14:0] re_high_square_3 [2];
  logic [14:0] re_cross_3 [2];
  logic [14:0] re_low_square_3 [2];
  logic [14:0] im_high_square_3 [2];
  logic [14:0] im_cross_3 [2];
  logic [14:0] im_low_square_3 [2];

  assign re_high = magnitude_re_2[19:10];
  assign re_low = magnitude_re_2[9:0];
  assign im_high = magnitude_im_2[19:10];
  assign im_low = magnitude_im_2[9:0];

  always_ff @(posedge clk) begin
    tag[3] <= tag[2];
    saturated[3] <= saturated[2];
    re_high_square_3[1] <= re_high * re_high[9:5];
    re_high_square_3[0] <= re_high * re_high[4:0];
    re_cross_3[1] <= re_high * re_low[9:5];
    re_cross_3[0] <= re_high * re_low[4:0];
    re_low_square_3[1] <= re_low * re_low[9:5];
    re_low_square_3[0] <= re_low * re_low[4:0];
    im_high_square_3[1] <= im_high * im_high[9:5];
    im_high_square_3[0] <= im_high * im_high[4:0];
    im_cross_3[1] <= im_high * im_low[9:5];
    im_cross_3[0] <= im_high * im_low[4:0];
    im_low_square_3[1] <= im_low * im_low[9:5];
    im_low_square_3[0] <= im_low * im_low[4:0];
  end

  // Stage 3: sums of like terms; the frame kind is final for this bin now
  logic [20:0] high_sum_4;
  logic [20:0] cross_sum_4;
  logic [12:0] low_sum_4;

  always_ff @(posedge clk) begin
    tag[4] <= '{active: tag[3].active, kind: frame_kind, frame: tag[3].frame, position: tag[3].position};
    saturated[4] <= saturated[3];
    high_sum_4 <= 21'({re_high_square_3[1], 5'd0}) + 21'(re_high_square_3[0]) + 21'({im_high_square_3[1], 5'd0}) + 21'(im_high_square_3[0]);
    cross_sum_4 <= 21'({re_cross_3[1], 5'd0}) + 21'(re_cross_3[0]) + 21'({im_cross_3[1], 5'd0}) + 21'(im_cross_3[0]);
    low_sum_4 <= 13'((21'({re_low_square_3[1], 5'd0}) + 21'(re_low_square_3[0]) + 21'({im_low_square_3[1], 5'd0}) + 21'(im_low_square_3[0])) >> 8);
  end

  // Stage 4: bits 32 to 8 of the sum of squares
  logic [24:0] middle_sum_5;
  logic [20:0] high_sum_5;

  always_ff @(posedge clk) begin
    tag[5] <= tag[4];
    saturated[5] <= saturated[4];
    middle_sum_5 <= {1'b0, cross_sum_4, 3'd0} + {12'd0, low_sum_4};
    high_sum_5 <= high_sum_4;
  end

  // Stage 5: power, bits 39 to 8 of the sum, saturated
  logic [21:0] upper_sum;
  logic [POWER_WIDTH-1:0] power_6;

  assign upper_sum = {1'b0, high_sum_5} + {9'd0, middle_sum_5[24:12]};

  always_ff @(posedge clk) begin
    tag[6] <= tag[5];
    if (saturated[5] || upper_sum[21:20] != 2'b00) begin
      power_6 <= '1;
    end else begin
      power_6 <= {upper_sum[19:0], middle_sum_5[11:0]};
    end
  end

  // State banks
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [7:0] bank_address [4];
  logic [127:0] bank_read_data [4];
  logic [127:0] bank_write_data;
  logic [3:0] capture_enable;
  logic [3:0] capture_clock;
  logic [127:0] captured [4];

  sram_256x128 u_state_bank_0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[0])
  );

  sram_256x128 u_state_bank_1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[1])
  );

  sram_256x128 u_state_bank_2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[2])
  );

  sram_256x128 u_state_bank_3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[3])
  );

  // Read data is captured only in the cycle after a read, through a gated clock
  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture_enable[bank]),
      .reset(reset),
      .test_enable(test_enable),
      .gated_clk(capture_clock[bank])
    );

    logic [127:0] data;

    always_ff @(posedge capture_clock[bank]) begin
      data <= bank_read_data[bank];
    end

    assign captured[bank] = data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_enable <= '0;
    end else begin
      capture_enable <= bank_enable & ~bank_write;
    end
  end

  // Stage 4: the bin's word, read in stage 2, is copied out of its bank's capture
  state_word_t state_5;

  always_ff @(posedge clk) begin
    state_5 <= captured[tag[4].position[1:0]][$bits(state_word_t)-1:0];
  end

  // Stage 5: floor times threshold, in two halves
  logic [FLOOR_WIDTH-1:0] threshold_low_product_6;
  logic [FLOOR_WIDTH+3:0] threshold_high_product_6;
  state_word_t state_6;

  always_ff @(posedge clk) begin
    threshold_low_product_6 <= FLOOR_WIDTH'(({4'd0, state_5.floor} * threshold[3:0]) >> 4);
    threshold_high_product_6 <= state_5.floor * threshold[7:4];
    state_6 <= state_5;
  end

  // Stage 6: pulse decision, amplitude code, floor difference.
  // 256 P > F x thr is P > (F x thr) >> 8, because 256 P has no low bits.
  logic [FLOOR_WIDTH+4:0] threshold_product;
  logic pulse_above;
  logic [4:0] amp_code;

  assign threshold_product = {5'd0, threshold_low_product_6} + {1'b0, threshold_high_product_6};
  assign pulse_above = {5'd0, power_6} > threshold_product[FLOOR_WIDTH+4:4];

  always_comb begin
    amp_code = '0;
    for (int i = 1; i < POWER_WIDTH; i++) begin
      if (power_6[i]) begin
        amp_code = 5'(i);
      end
    end
  end

  logic pulse_7;
  logic [4:0] amp_code_7;
  logic signed [FLOOR_WIDTH:0] floor_difference_7;
  logic [POWER_WIDTH-1:0] power_7;
  state_word_t state_7;

  always_ff @(posedge clk) begin
    tag[7] <= tag[6];
    pulse_7 <= pulse_above & (tag[6].kind == KIND_DETECTING);
    amp_code_7 <= amp_code;
    floor_difference_7 <= $signed({1'b0, power_6, 4'd0}) - $signed({1'b0, state_6.floor});
    power_7 <= power_6;
    state_7 <= state_6;
  end

  // Stage 7: floor step; a pulse narrower than max_pulse_width holds the floor.
  // The step is rounded to nearest by adding the last bit shifted out.
  logic [3:0] pulse_width;
  logic [15:0] floor_difference_low;
  logic floor_hold_8;
  logic signed [FLOOR_WIDTH:0] floor_step_8;
  logic floor_round_8;
  logic [FLOOR_WIDTH-1:0] floor_8;
  logic [POWER_WIDTH-1:0] old_power_8;
  logic [POWER_WIDTH-1:0] power_8;

  assign pulse_width = !state_7.in_pulse ? 4'd1 : (state_7.width == 4'd15) ? 4'd15 : state_7.width + 4'd1;
  assign floor_difference_low = {floor_difference_7[14:0], 1'b0};

  always_ff @(posedge clk) begin
    tag[8] <= tag[7];
    floor_hold_8 <= pulse_7 & (pulse_width < max_pulse_width);
    floor_step_8 <= floor_difference_7 >>> alpha;
    floor_round_8 <= floor_difference_low[alpha];
    floor_8 <= state_7.floor;
    old_power_8 <= state_7.power;
    power_8 <= power_7;
  end

  // Stages 7 and 8: burst fields
  logic next_in_pulse;
  logic [3:0] next_width;
  logic next_open;
  logic [TIME_WIDTH-1:0] next_start;
  logic [TIME_WIDTH-1:0] next_last;
  logic [11:0] next_pri;
  logic [4:0] next_count;
  logic [3:0] next_max_width;
  logic [4:0] next_amp;
  logic report_valid;
  logic [63:0] report;

  burst_correlator u_burst_correlator (
    .clk(clk),
    .reset(reset),
    .clear(sweep_active),
    .close_frames(close_frames),
    .min_pulses(min_pulses),
    .valid(valid_stage[7] & tag[7].active),
    .pulse(pulse_7),
    .amp_code(amp_code_7),
    .frame(tag[7].frame),
    .position(tag[7].position),
    .in_pulse(state_7.in_pulse),
    .width(state_7.width),
    .open(state_7.open),
    .start(state_7.start),
    .last(state_7.last),
    .pri(state_7.pri),
    .count(state_7.count),
    .max_width(state_7.max_width),
    .amp(state_7.amp),
    .next_in_pulse(next_in_pulse),
    .next_width(next_width),
    .next_open(next_open),
    .next_start(next_start),
    .next_last(next_last),
    .next_pri(next_pri),
    .next_count(next_count),
    .next_max_width(next_max_width),
    .next_amp(next_amp),
    .report_valid(report_valid),
    .report(report)
  );

  // Stage 8: new floor and power field
  logic [FLOOR_WIDTH-1:0] floor_average;
  logic [FLOOR_WIDTH-1:0] next_floor;
  logic [POWER_WIDTH-1:0] next_power;

  assign floor_average = FLOOR_WIDTH'($signed({1'b0, floor_8}) + floor_step_8 + $signed({{FLOOR_WIDTH{1'b0}}, floor_round_8}));

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      next_floor <= '0;
      next_power <= '0;
    end else begin
      case (tag[8].kind)
        KIND_BLANKED: next_floor <= floor_8;
        KIND_SEED: next_floor <= {power_8, 4'd0};
        KIND_TRAINING: next_floor <= floor_average;
        default: next_floor <= floor_hold_8 ? floor_8 : floor_average;
      endcase
      next_power <= (tag[8].kind == KIND_BLANKED) ? old_power_8 : power_8;
    end
  end

  assign bank_write_data = {
    next_power,
    next_amp,
    next_max_width,
    next_count,
    next_pri,
    next_last,
    next_start,
    next_open,
    next_width,
    next_in_pulse,
    next_floor
  };

  // Register window
  logic window_pending;
  logic window_issued;
  logic [9:0] window_position;
  logic [2:0] window_step;
  logic write_request;
  logic window_request;
  logic window_bank_free;

  assign write_request = valid_stage[8] & tag[8].active & ~sweep_active;

  always_comb begin
    window_bank_free = ~sweep_active;
    if (read_request && position_1[1:0] == window_position[1:0]) begin
      window_bank_free = 1'b0;
    end
    if (write_request && tag[8].position[1:0] == window_position[1:0]) begin
      window_bank_free = 1'b0;
    end
  end

  assign window_request = window_pending & ~window_issued & window_bank_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_pending <= 1'b0;
      window_issued <= 1'b0;
      window_step <= '0;
      state_window_ack <= 1'b0;
    end else begin
      window_step <= {window_step[1:0], window_request};
      state_window_ack <= window_step[2];
      if (state_window_req) begin
        window_pending <= 1'b1;
      end else if (window_step[2]) begin
        window_pending <= 1'b0;
      end
      if (window_request) begin
        window_issued <= 1'b1;
      end else if (window_step[2]) begin
        window_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_window_req) begin
      window_position <= reverse_bits(state_window_bin);
    end
  end

  always_ff @(posedge clk) begin
    if (window_step[2]) begin
      state_window_rdata <= captured[window_position[1:0]];
    end
  end

  // Bank access: sweep, then the bin's write, its read, and the window
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (reset) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else if (sweep_active) begin
        bank_enable[bank] <= 1'b1;
        bank_write[bank] <= 1'b1;
      end else if (write_request && tag[8].position[1:0] == 2'(bank)) begin
        bank_enable[bank] <= 1'b1;
        bank_write[bank] <= 1'b1;
      end else if (read_request && position_1[1:0] == 2'(bank)) begin
        bank_enable[bank] <= 1'b1;
        bank_write[bank] <= 1'b0;
      end else if (window_request && window_position[1:0] == 2'(bank)) begin
        bank_enable[bank] <= 1'b1;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (sweep_active) begin
        bank_address[bank] <= sweep_word;
      end else if (write_request && tag[8].position[1:0] == 2'(bank)) begin
        bank_address[bank] <= tag[8].position[9:2];
      end else if (read_request && position_1[1:0] == 2'(bank)) begin
        bank_address[bank] <= position_1[9:2];
      end else begin
        bank_address[bank] <= window_position[9:2];
      end
    end
  end

  // Report delay to cycle 22: a ring of slots, written and read in turn
  logic [REPORT_DELAY-1:0] report_delay;
  logic [REPORT_SLOTS-1:0] slot_write_select;
  logic [REPORT_SLOTS-1:0] slot_read_select;
  logic [REPORT_SLOTS-1:0] slot_clock;
  logic [63:0] report_slot [REPORT_SLOTS];
  logic [63:0] delayed_report;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_delay <= '0;
      slot_write_select <= REPORT_SLOTS'(1);
      slot_read_select <= REPORT_SLOTS'(1);
      burst_valid <= 1'b0;
    end else begin
      report_delay <= {report_delay[REPORT_DELAY-2:0], report_valid};
      burst_valid <= report_delay[REPORT_DELAY-1];
      if (report_valid) begin
        slot_write_select <= {slot_write_select[REPORT_SLOTS-2:0], slot_write_select[REPORT_SLOTS-1]};
      end
      if (report_delay[REPORT_DELAY-1]) begin
        slot_read_select <= {slot_read_select[REPORT_SLOTS-2:0], slot_read_select[REPORT_SLOTS-1]};
      end
    end
  end

  for (genvar slot = 0; slot < REPORT_SLOTS; slot++) begin : g_report_slot
    clock_gate u_slot_gate (
      .clk(clk),
      .enable(report_valid & slot_write_select[slot]),
      .reset(reset),
      .test_enable(test_enable),
      .gated_clk(slot_clock[slot])
    );

    logic [63:0] data;

    always_ff @(posedge slot_clock[slot]) begin
      data <= report;
    end

    assign report_slot[slot] = data;
  end

  always_comb begin
    delayed_report = '0;
    for (int slot = 0; slot < REPORT_SLOTS; slot++) begin
      delayed_report = delayed_report | (report_slot[slot] & {64{slot_read_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    burst_report <= delayed_report;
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

  // Bins are two cycles apart, so a bank's read and write never meet
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(bin_valid && valid_1))
        else $error("bins on consecutive cycles");
      assert (!(read_request && write_request && position_1[1:0] == tag[8].position[1:0]))
        else $error("state read and write in one bank");
    end
  end
`endif

endmodule
