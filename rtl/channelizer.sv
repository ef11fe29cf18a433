// Channelizer: captures the sample stream, runs it through the polyphase
// filter and the FFT, and hands the even FFT positions (bins 0 to 1,023 in
// bit-reversed order) to the detector, one every two cycles. The pipeline has
// a fixed length, so the bins are labelled by counters started at the start
// beat rather than by tags carried through the FFT's delay lines.
module channelizer
  import dfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic run,
  input  logic start,

  // Sample stream
  input  logic [15:0] s_axis_tdata,
  input  logic s_axis_tuser,
  input  logic s_axis_tvalid,

  // Frame count
  output logic frame_tick,
  output logic [15:0] frame_index,
  output logic [31:0] gap_count,

  // Bins
  output logic bin_valid,
  output logic [9:0] bin_position,
  output logic [15:0] bin_frame,
  output logic bin_window_flagged,
  output logic signed [BIN_WIDTH-1:0] bin_re,
  output logic signed [BIN_WIDTH-1:0] bin_im,

  // Memory windows
  input  logic coef_window_req,
  input  logic coef_window_write,
  input  logic [9:0] coef_window_address,
  input  logic [63:0] coef_window_wdata,
  output logic coef_window_ack,
  output logic [63:0] coef_window_rdata,
  input  logic twiddle_window_req,
  input  logic twiddle_window_write,
  input  logic [8:0] twiddle_window_address,
  input  logic [63:0] twiddle_window_wdata,
  output logic twiddle_window_ack,
  output logic [63:0] twiddle_window_rdata
);

  // Position m of frame f leaves LATENCY + 2m cycles after sample
  // 2048 f + 2047 was at the port. The capture and the filter take ten
  // cycles, the FFT's arithmetic 46 beyond its delays and the bin register
  // one; the rest is padding in front of the FFT.
  localparam int LATENCY = 64;
  localparam int FILTER_CYCLES = 10;
  localparam int FFT_CYCLES = 46;
  localparam int PAD_CYCLES = LATENCY - FILTER_CYCLES - FFT_CYCLES - 1;
  localparam int FFT_INPUT_CYCLES = FILTER_CYCLES + PAD_CYCLES;
  localparam int FIRST_BIN_CYCLES = FRAME_LENGTH - 1 + LATENCY;

  logic unused_inputs;

  assign unused_inputs = ^{test_enable, s_axis_tdata[15:12]};

  // Capture
  logic [11:0] capture_data;
  logic capture_user;
  logic capture_valid;
  logic capture_active;
  logic [10:0] capture_position;
  logic started;
  logic beat;
  logic frame_end;

  always_ff @(posedge clk) begin
    capture_data <= s_axis_tdata[11:0];
    capture_user <= s_axis_tuser;
    capture_valid <= s_axis_tvalid;
  end

  assign beat = run && !started && s_axis_tvalid;
  assign frame_end = capture_active && capture_position == 11'd2047;

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      capture_active <= 1'b0;
      frame_tick <= 1'b0;
    end else begin
      started <= run && (started || s_axis_tvalid);
      capture_active <= run && (started || s_axis_tvalid);
      frame_tick <= beat || (run && started && frame_end);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || beat) begin
      capture_position <= '0;
    end else begin
      capture_position <= capture_position + 1'b1;
    end
  end

  // Frame index and gap count
  always_ff @(posedge clk) begin
    if (reset || start || beat) begin
      frame_index <= '0;
    end else if (run && started && frame_end) begin
      frame_index <= frame_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      gap_count <= '0;
    end else if (capture_active && !capture_valid) begin
      gap_count <= gap_count + 1'b1;
    end
  end

  // Sample and flag; a gap enters a flagged zero
  logic signed [11:0] sample;
  logic sample_flag;

  assign sample = capture_valid ? capture_data : '0;
  assign sample_flag = !capture_valid || capture_user;

  // Frame flags: a frame's bins are marked when it is one of the first three
  // or when it or any of the three before it has a flagged sample
  logic frame_flag;
  logic frame_flag_next;
  logic [2:0] previous_flags;
  logic [1:0] frames_done;
  logic [1:0] window_flag;

  assign frame_flag_next = frame_flag || sample_flag;

  always_ff @(posedge clk) begin
    if (reset || beat) begin
      frame_flag <= 1'b0;
      previous_flags <= '0;
      frames_done <= '0;
    end else if (capture_active) begin
      if (frame_end) begin
        frame_flag <= 1'b0;
        previous_flags <= {previous_flags[1:0], frame_flag_next};
        if (frames_done != 2'd3) begin
          frames_done <= frames_done + 1'b1;
        end
      end else begin
        frame_flag <= frame_flag_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_active && frame_end) begin
      window_flag[frame_index[0]] <= frames_done != 2'd3 || frame_flag_next || previous_flags != '0;
    end
  end

  // Filter
  logic signed [FILTER_WIDTH-1:0] filtered;

  polyphase_filter u_polyphase_filter (
    .clk(clk),
    .reset(reset),
    .sample_active(capture_active),
    .sample(sample),
    .sample_flag(sample_flag),
    .sample_position(capture_position),
    .filtered(filtered),
    .coef_window_req(coef_window_req),
    .coef_window_write(coef_window_write),
    .coef_window_address(coef_window_address),
    .coef_window_wdata(coef_window_wdata),
    .coef_window_ack(coef_window_ack),
    .coef_window_rdata(coef_window_rdata)
  );

  // Padding to the fixed latency; odd stages hold the complement, which
  // saves an inverter per bit behind the library's inverting flops
  localparam bit PAD_INVERTED = (PAD_CYCLES - 1) % 2 == 1;

  logic signed [FILTER_WIDTH-1:0] pad [PAD_CYCLES];
  logic signed [FILTER_WIDTH-1:0] fft_input;
  logic [10:0] fft_input_position;

  always_ff @(posedge clk) begin
    pad[0] <= filtered;
    for (int stage = 1; stage < PAD_CYCLES; stage++) begin
      pad[stage] <= ~pad[stage-1];
    end
  end

  assign fft_input = PAD_INVERTED ? ~pad[PAD_CYCLES-1] : pad[PAD_CYCLES-1];

  // Frame position of the value at the FFT input
  always_ff @(posedge clk) begin
    if (reset || beat) begin
      fft_input_position <= 11'(1 - FFT_INPUT_CYCLES);
    end else begin
      fft_input_position <= fft_input_position + 1'b1;
    end
  end

  // FFT
  logic signed [BIN_WIDTH-1:0] fft_re;
  logic signed [BIN_WIDTH-1:0] fft_im;
  logic [10:0] fft_position;

  fft u_fft (
    .clk(clk),
    .reset(reset),
    .run(run),
    .in_sample(fft_input),
    .in_position(fft_input_position),
    .out_re(fft_re),
    .out_im(fft_im),
    .out_position(fft_position),
    .twiddle_window_req(twiddle_window_req),
    .twiddle_window_write(twiddle_window_write),
    .twiddle_window_address(twiddle_window_address),
    .twiddle_window_wdata(twiddle_window_wdata),
    .twiddle_window_ack(twiddle_window_ack),
    .twiddle_window_rdata(twiddle_window_rdata)
  );

  // Output counters, describing the bin register
  logic [11:0] warm_count;
  logic output_running;
  logic [10:0] output_position;
  logic [15:0] output_frame;
  logic next_running;
  logic [10:0] next_position;
  logic [15:0] next_frame;

  assign next_running = output_running || (started && warm_count == '0);
  assign next_position = output_running ? output_position + 1'b1 : '0;
  assign next_frame = output_running ? output_frame + 16'(output_position == 11'd2047) : '0;

  always_ff @(posedge clk) begin
    if (reset || !run) begin
      output_running <= 1'b0;
      warm_count <= '0;
    end else if (beat) begin
      output_running <= 1'b0;
      warm_count <= 12'(FIRST_BIN_CYCLES - 2);
    end else begin
      output_running <= next_running;
      if (!next_running) begin
        warm_count <= warm_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    output_position <= next_position;
    output_frame <= next_frame;
  end

  // Bin register
  always_ff @(posedge clk) begin
    if (reset) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= run && next_running && !next_position[0];
    end
  end

  always_ff @(posedge clk) begin
    bin_position <= next_position[10:1];
    bin_frame <= next_frame;
    bin_window_flagged <= window_flag[next_frame[0]];
    bin_re <= fft_re;
    bin_im <= fft_im;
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

  // The FFT's own position label must agree with the counters
  always_ff @(posedge clk) begin
    if (checks_armed && !reset && next_running) begin
      assert (fft_position == next_position)
        else $error("FFT position %0d where %0d was expected", fft_position, next_position);
    end
  end
`endif

endmodule
