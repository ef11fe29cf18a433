// Radix-2 single-path delay feedback stage with its delay in flip-flops. In
// the first half of each block the input is stored and the previous block's
// difference leaves; in the second half the sum leaves and the difference is
// stored. The -j that follows an odd stage is applied to the difference as it
// is stored, by swapping the subtraction's operands, so it costs no adder.
// The input is registered before the butterfly, since the previous stage may
// be placed far away.
module fft_stage_shift #(
  parameter int DELAY = 128,
  parameter int WIDTH = 18,
  parameter bit ROTATE = 1'b0,
  parameter bit LAST = 1'b0
) (
  input  logic clk,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic [10:0] in_position,
  output logic signed [WIDTH:0] out_re,
  output logic signed [WIDTH:0] out_im,
  output logic [10:0] out_position
);

  localparam int BIT = $clog2(DELAY);

  logic signed [WIDTH:0] line_re [DELAY];
  logic signed [WIDTH:0] line_im [DELAY];
  logic signed [WIDTH:0] a_re;
  logic signed [WIDTH:0] a_im;
  logic signed [WIDTH:0] b_re;
  logic signed [WIDTH:0] b_im;
  logic signed [WIDTH:0] store_re;
  logic signed [WIDTH:0] store_im;
  logic signed [WIDTH-1:0] input_re;
  logic signed [WIDTH-1:0] input_im;
  logic [10:0] input_position;

  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
    input_position <= in_position;
  end

  // The library's flops have only an inverted output, so every odd element
  // of the delay line holds the complement and the line needs no inverters
  localparam bit TAIL_INVERTED = (DELAY - 1) % 2 == 1;

  assign a_re = TAIL_INVERTED ? ~line_re[DELAY-1] : line_re[DELAY-1];
  assign a_im = TAIL_INVERTED ? ~line_im[DELAY-1] : line_im[DELAY-1];
  assign b_re = (WIDTH+1)'(input_re);
  assign b_im = (WIDTH+1)'(input_im);

  // Butterfly
  generate
    if (LAST) begin : g_last
      // Only the sums, the even positions, are used after the last stage
      assign store_re = b_re;
      assign store_im = b_im;

      always_ff @(posedge clk) begin
        out_re <= a_re + b_re;
        out_im <= a_im + b_im;
      end
    end else begin : g_full
      logic signed [WIDTH:0] difference_re;
      logic signed [WIDTH:0] difference_im;
      logic second_half;
      logic rotate_now;

      assign second_half = input_position[BIT];

      if (ROTATE) begin : g_rotate
        assign rotate_now = input_position[BIT-1];
      end else begin : g_plain
        assign rotate_now = 1'b0;
      end

      assign difference_re = rotate_now ? a_im - b_im : a_re - b_re;
      assign difference_im = rotate_now ? b_re - a_re : a_im - b_im;
      assign store_re = second_half ? difference_re : b_re;
      assign store_im = second_half ? difference_im : b_im;

      always_ff @(posedge clk) begin
        out_re <= second_half ? a_re + b_re : a_re;
        out_im <= second_half ? a_im + b_im : a_im;
      end
    end
  endgenerate

  // Delay line
  always_ff @(posedge clk) begin
    line_re[0] <= store_re;
    line_im[0] <= store_im;
    for (int index = 1; index < DELAY; index++) begin
      line_re[index] <= ~line_re[index-1];
      line_im[index] <= ~line_im[index-1];
    end
  end

  always_ff @(posedge clk) begin
    out_position <= input_position - 11'(DELAY);
  end

endmodule
