// 2,048-point radix-2^2 single-path delay feedback FFT on one real value per
// cycle. Eleven radix-2 stages with delays 1,024 down to 1 follow each other;
// odd stages multiply their last quarter by -j, and even stages feed a
// twiddle multiplier. The first three delays are in memories and the rest in
// flip-flops. Every value carries its frame position, from which each stage
// takes its control; the last stage produces only the even positions. Each
// stage and multiplier registers its input, so no logic sits on a path
// between two of them.
module fft (
  input  logic clk,
  input  logic reset,
  input  logic run,
  input  logic signed [14:0] in_sample,
  input  logic [10:0] in_position,
  output logic signed [25:0] out_re,
  output logic signed [25:0] out_im,
  output logic [10:0] out_position,

  // Twiddle window
  input  logic twiddle_window_req,
  input  logic twiddle_window_write,
  input  logic [8:0] twiddle_window_address,
  input  logic [63:0] twiddle_window_wdata,
  output logic twiddle_window_ack,
  output logic [63:0] twiddle_window_rdata
);

  // Stage outputs, named by stage
  logic signed [15:0] stage1_re;
  logic signed [15:0] stage1_im;
  logic [10:0] stage1_position;
  logic signed [16:0] stage2_re;
  logic signed [16:0] stage2_im;
  logic [10:0] stage2_position;
  logic signed [16:0] twiddle2_re;
  logic signed [16:0] twiddle2_im;
  logic [10:0] twiddle2_position;
  logic signed [17:0] stage3_re;
  logic signed [17:0] stage3_im;
  logic [10:0] stage3_position;
  logic signed [18:0] stage4_re;
  logic signed [18:0] stage4_im;
  logic [10:0] stage4_position;
  logic signed [18:0] twiddle4_re;
  logic signed [18:0] twiddle4_im;
  logic [10:0] twiddle4_position;
  logic signed [19:0] stage5_re;
  logic signed [19:0] stage5_im;
  logic [10:0] stage5_position;
  logic signed [20:0] stage6_re;
  logic signed [20:0] stage6_im;
  logic [10:0] stage6_position;
  logic signed [20:0] twiddle6_re;
  logic signed [20:0] twiddle6_im;
  logic [10:0] twiddle6_position;
  logic signed [21:0] stage7_re;
  logic signed [21:0] stage7_im;
  logic [10:0] stage7_position;
  logic signed [22:0] stage8_re;
  logic signed [22:0] stage8_im;
  logic [10:0] stage8_position;
  logic signed [22:0] twiddle8_re;
  logic signed [22:0] twiddle8_im;
  logic [10:0] twiddle8_position;
  logic signed [23:0] stage9_re;
  logic signed [23:0] stage9_im;
  logic [10:0] stage9_position;
  logic signed [24:0] stage10_re;
  logic signed [24:0] stage10_im;
  logic [10:0] stage10_position;
  logic signed [24:0] twiddle10_re;
  logic signed [24:0] twiddle10_im;
  logic [10:0] twiddle10_position;

  // Stage 1, delay memory
  logic stage1_enable;
  logic stage1_write;
  logic [7:0] stage1_address;
  logic [63:0] stage1_write_data;
  logic [63:0] stage1_read_data;

  fft_stage_first u_stage1 (
    .clk(clk),
    .reset(reset),
    .in_sample(in_sample),
    .in_position(in_position),
    .out_re(stage1_re),
    .out_im(stage1_im),
    .out_position(stage1_position),
    .memory_enable(stage1_enable),
    .memory_write(stage1_write),
    .memory_address(stage1_address),
    .memory_write_data(stage1_write_data),
    .memory_read_data(stage1_read_data)
  );

  sram_256x64 u_stage1_delay (
    .clk(clk),
    .enable(stage1_enable),
    .write(stage1_write),
    .address(stage1_address),
    .write_data(stage1_write_data),
    .read_data(stage1_read_data)
  );

  // Stage 2, delay memory pair
  logic [1:0] stage2_enable;
  logic [1:0] stage2_write;
  logic [7:0] stage2_address [2];
  logic [63:0] stage2_write_data;
  logic [63:0] stage2_read_data [2];

  fft_stage_memory #(
    .DELAY(512),
    .WIDTH(16),
    .ROTATE(1'b0)
  ) u_stage2 (
    .clk(clk),
    .reset(reset),
    .in_re(stage1_re),
    .in_im(stage1_im),
    .in_position(stage1_position),
    .out_re(stage2_re),
    .out_im(stage2_im),
    .out_position(stage2_position),
    .memory_enable(stage2_enable),
    .memory_write(stage2_write),
    .memory_address(stage2_address),
    .memory_write_data(stage2_write_data),
    .memory_read_data(stage2_read_data)
  );

  sram_256x64 u_stage2_delay_0 (
    .clk(clk),
    .enable(stage2_enable[0]),
    .write(stage2_write[0]),
    .address(stage2_address[0]),
    .write_data(stage2_write_data),
    .read_data(stage2_read_data[0])
  );

  sram_256x64 u_stage2_delay_1 (
    .clk(clk),
    .enable(stage2_enable[1]),
    .write(stage2_write[1]),
    .address(stage2_address[1]),
    .write_data(stage2_write_data),
    .read_data(stage2_read_data[1])
  );

  // Twiddle memories and their window
  logic [1:0] fetch_enable;
  logic [7:0] fetch_address [2];
  logic [63:0] twiddle_word [2];
  logic [1:0] twiddle_enable;
  logic [1:0] twiddle_write;
  logic [7:0] twiddle_address [2];
  logic [63:0] twiddle_write_data;
  logic [63:0] twiddle_read_data [2];

  channelizer_memory_window #(
    .MEMORIES(2),
    .SELECT_WIDTH(1)
  ) u_twiddle_window (
    .clk(clk),
    .reset(reset),
    .read_enable(fetch_enable),
    .read_address(fetch_address),
    .read_word(twiddle_word),
    .window_req(twiddle_window_req),
    .window_write(twiddle_window_write),
    .window_address(twiddle_window_address),
    .window_wdata(twiddle_window_wdata),
    .window_ack(twiddle_window_ack),
    .window_rdata(twiddle_window_rdata),
    .memory_enable(twiddle_enable),
    .memory_write(twiddle_write),
    .memory_address(twiddle_address),
    .memory_write_data(twiddle_write_data),
    .memory_read_data(twiddle_read_data)
  );

  sram_256x64 u_twiddle_0 (
    .clk(clk),
    .enable(twiddle_enable[0]),
    .write(twiddle_write[0]),
    .address(twiddle_address[0]),
    .write_data(twiddle_write_data),
    .read_data(twiddle_read_data[0])
  );

  sram_256x64 u_twiddle_1 (
    .clk(clk),
    .enable(twiddle_enable[1]),
    .write(twiddle_write[1]),
    .address(twiddle_address[1]),
    .write_data(twiddle_write_data),
    .read_data(twiddle_read_data[1])
  );

  // Twiddle after stage 2, W_2048 from the quarter-wave memory
  logic signed [15:0] cosine2;
  logic signed [16:0] plus2;
  logic signed [16:0] minus2;

  fft_twiddle_fetch #(
    .SIZE(2048),
    .QUARTER(1'b1)
  ) u_fetch2 (
    .clk(clk),
    .run(run),
    .position(stage2_position),
    .fetch_enable(fetch_enable[0]),
    .fetch_address(fetch_address[0]),
    .read_word(twiddle_word[0]),
    .cosine(cosine2),
    .cosine_plus_sine(plus2),
    .cosine_minus_sine(minus2)
  );

  fft_twiddle_multiplier #(
    .WIDTH(17)
  ) u_twiddle2 (
    .clk(clk),
    .in_re(stage2_re),
    .in_im(stage2_im),
    .in_position(stage2_position),
    .cosine(cosine2),
    .cosine_plus_sine(plus2),
    .cosine_minus_sine(minus2),
    .out_re(twiddle2_re),
    .out_im(twiddle2_im),
    .out_position(twiddle2_position)
  );

  // Stage 3, delay memory pair
  logic [1:0] stage3_enable;
  logic [1:0] stage3_write;
  logic [6:0] stage3_address [2];
  logic [63:0] stage3_write_data;
  logic [63:0] stage3_read_data [2];

  fft_stage_memory #(
    .DELAY(256),
    .WIDTH(17),
    .ROTATE(1'b1)
  ) u_stage3 (
    .clk(clk),
    .reset(reset),
    .in_re(twiddle2_re),
    .in_im(twiddle2_im),
    .in_position(twiddle2_position),
    .out_re(stage3_re),
    .out_im(stage3_im),
    .out_position(stage3_position),
    .memory_enable(stage3_enable),
    .memory_write(stage3_write),
    .memory_address(stage3_address),
    .memory_write_data(stage3_write_data),
    .memory_read_data(stage3_read_data)
  );

  sram_128x64 u_stage3_delay_0 (
    .clk(clk),
    .enable(stage3_enable[0]),
    .write(stage3_write[0]),
    .address(stage3_address[0]),
    .write_data(stage3_write_data),
    .read_data(stage3_read_data[0])
  );

  sram_128x64 u_stage3_delay_1 (
    .clk(clk),
    .enable(stage3_enable[1]),
    .write(stage3_write[1]),
    .address(stage3_address[1]),
    .write_data(stage3_write_data),
    .read_data(stage3_read_data[1])
  );

  // Stage 4 and its twiddle, W_512 from the whole-circle memory
  fft_stage_shift #(
    .DELAY(128),
    .WIDTH(18),
    .ROTATE(1'b0)
  ) u_stage4 (
    .clk(clk),
    .in_re(stage3_re),
    .in_im(stage3_im),
    .in_position(stage3_position),
    .out_re(stage4_re),
    .out_im(stage4_im),
    .out_position(stage4_position)
  );

  logic signed [15:0] cosine4;
  logic signed [16:0] plus4;
  logic signed [16:0] minus4;

  fft_twiddle_fetch #(
    .SIZE(512),
    .QUARTER(1'b0)
  ) u_fetch4 (
    .clk(clk),
    .run(run),
    .position(stage4_position),
    .fetch_enable(fetch_enable[1]),
    .fetch_address(fetch_address[1]),
    .read_word(twiddle_word[1]),
    .cosine(cosine4),
    .cosine_plus_sine(plus4),
    .cosine_minus_sine(minus4)
  );

  fft_twiddle_multiplier #(
    .WIDTH(19)
  ) u_twiddle4 (
    .clk(clk),
    .in_re(stage4_re),
    .in_im(stage4_im),
    .in_position(stage4_position),
    .cosine(cosine4),
    .cosine_plus_sine(plus4),
    .cosine_minus_sine(minus4),
    .out_re(twiddle4_re),
    .out_im(twiddle4_im),
    .out_position(twiddle4_position)
  );

  // Stages 5 and 6, twiddle W_128
  fft_stage_shift #(
    .DELAY(64),
    .WIDTH(19),
    .ROTATE(1'b1)
  ) u_stage5 (
    .clk(clk),
    .in_re(twiddle4_re),
    .in_im(twiddle4_im),
    .in_position(twiddle4_position),
    .out_re(stage5_re),
    .out_im(stage5_im),
    .out_position(stage5_position)
  );

  fft_stage_shift #(
    .DELAY(32),
    .WIDTH(20),
    .ROTATE(1'b0)
  ) u_stage6 (
    .clk(clk),
    .in_re(stage5_re),
    .in_im(stage5_im),
    .in_position(stage5_position),
    .out_re(stage6_re),
    .out_im(stage6_im),
    .out_position(stage6_position)
  );

  logic signed [15:0] cosine6;
  logic signed [15:0] plus6;
  logic signed [15:0] minus6;

  fft_twiddle_table #(
    .SIZE(128)
  ) u_table6 (
    .clk(clk),
    .position(stage6_position),
    .cosine(cosine6),
    .cosine_plus_sine(plus6),
    .cosine_minus_sine(minus6)
  );

  fft_twiddle_multiplier #(
    .WIDTH(21),
    .PAIR_WIDTH(16),
    .SUM_WIDTH(36)
  ) u_twiddle6 (
    .clk(clk),
    .in_re(stage6_re),
    .in_im(stage6_im),
    .in_position(stage6_position),
    .cosine(cosine6),
    .cosine_plus_sine(plus6),
    .cosine_minus_sine(minus6),
    .out_re(twiddle6_re),
    .out_im(twiddle6_im),
    .out_position(twiddle6_position)
  );

  // Stages 7 and 8, twiddle W_32
  fft_stage_shift #(
    .DELAY(16),
    .WIDTH(21),
    .ROTATE(1'b1)
  ) u_stage7 (
    .clk(clk),
    .in_re(twiddle6_re),
    .in_im(twiddle6_im),
    .in_position(twiddle6_position),
    .out_re(stage7_re),
    .out_im(stage7_im),
    .out_position(stage7_position)
  );

  fft_stage_shift #(
    .DELAY(8),
    .WIDTH(22),
    .ROTATE(1'b0)
  ) u_stage8 (
    .clk(clk),
    .in_re(stage7_re),
    .in_im(stage7_im),
    .in_position(stage7_position),
    .out_re(stage8_re),
    .out_im(stage8_im),
    .out_position(stage8_position)
  );

  logic signed [15:0] cosine8;
  logic signed [15:0] plus8;
  logic signed [15:0] minus8;

  fft_twiddle_table #(
    .SIZE(32)
  ) u_table8 (
    .clk(clk),
    .position(stage8_position),
    .cosine(cosine8),
    .cosine_plus_sine(plus8),
    .cosine_minus_sine(minus8)
  );

  fft_twiddle_multiplier #(
    .WIDTH(23),
    .PAIR_WIDTH(16),
    .SUM_WIDTH(38)
  ) u_twiddle8 (
    .clk(clk),
    .in_re(stage8_re),
    .in_im(stage8_im),
    .in_position(stage8_position),
    .cosine(cosine8),
    .cosine_plus_sine(plus8),
    .cosine_minus_sine(minus8),
    .out_re(twiddle8_re),
    .out_im(twiddle8_im),
    .out_position(twiddle8_position)
  );

  // Stages 9 and 10, twiddle W_8
  fft_stage_shift #(
    .DELAY(4),
    .WIDTH(23),
    .ROTATE(1'b1)
  ) u_stage9 (
    .clk(clk),
    .in_re(twiddle8_re),
    .in_im(twiddle8_im),
    .in_position(twiddle8_position),
    .out_re(stage9_re),
    .out_im(stage9_im),
    .out_position(stage9_position)
  );

  fft_stage_shift #(
    .DELAY(2),
    .WIDTH(24),
    .ROTATE(1'b0)
  ) u_stage10 (
    .clk(clk),
    .in_re(stage9_re),
    .in_im(stage9_im),
    .in_position(stage9_position),
    .out_re(stage10_re),
    .out_im(stage10_im),
    .out_position(stage10_position)
  );

  fft_twiddle_eighth #(
    .WIDTH(25)
  ) u_twiddle10 (
    .clk(clk),
    .in_re(stage10_re),
    .in_im(stage10_im),
    .in_position(stage10_position),
    .out_re(twiddle10_re),
    .out_im(twiddle10_im),
    .out_position(twiddle10_position)
  );

  // Stage 11, sums only
  fft_stage_shift #(
    .DELAY(1),
    .WIDTH(25),
    .ROTATE(1'b0),
    .LAST(1'b1)
  ) u_stage11 (
    .clk(clk),
    .in_re(twiddle10_re),
    .in_im(twiddle10_im),
    .in_position(twiddle10_position),
    .out_re(out_re),
    .out_im(out_im),
    .out_position(out_position)
  );

endmodule
