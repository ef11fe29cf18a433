// Twiddle multiply after stage 10, where W_8 has only the factors 1, -j and
// (+-11585, +-11585). The exponent comes from the value's position. The sum
// or difference of the two parts is multiplied by the constant 11585 with
// fixed shifts, and a factor of 1 or -j becomes a shift by 14, so the same
// rows and rounding serve every case. Five register stages, like the general
// multiplier.
module fft_twiddle_eighth #(
  parameter int WIDTH = 25
) (
  input  logic clk,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic [10:0] in_position,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic [10:0] out_position
);

  localparam int OPERAND_WIDTH = WIDTH + 2;
  localparam int SUM_WIDTH = WIDTH + 16;

  // Input registers
  logic signed [WIDTH-1:0] value_re;
  logic signed [WIDTH-1:0] value_im;
  logic [10:0] position [4];

  always_ff @(posedge clk) begin
    value_re <= in_re;
    value_im <= in_im;
    position[0] <= in_position;
  end

  // Operands: with t = u + 2r, r = 2 is W_8^1, r = 3 is W_8^3 and r = 1 is
  // -j, each for odd u only
  logic signed [OPERAND_WIDTH-1:0] wide_re;
  logic signed [OPERAND_WIDTH-1:0] wide_im;
  logic signed [OPERAND_WIDTH-1:0] sum;
  logic signed [OPERAND_WIDTH-1:0] difference;
  logic signed [OPERAND_WIDTH-1:0] negative_sum;
  logic signed [OPERAND_WIDTH-1:0] negative_re;
  logic signed [OPERAND_WIDTH-1:0] operand_re;
  logic signed [OPERAND_WIDTH-1:0] operand_im;
  logic scaled;

  assign wide_re = OPERAND_WIDTH'(value_re);
  assign wide_im = OPERAND_WIDTH'(value_im);
  assign sum = wide_re + wide_im;
  assign difference = wide_im - wide_re;
  assign negative_sum = -wide_re - wide_im;
  assign negative_re = -wide_re;

  always_ff @(posedge clk) begin
    scaled <= position[0][0] && position[0][2];
    if (!position[0][0] || position[0][2:1] == 2'd0) begin
      operand_re <= wide_re;
      operand_im <= wide_im;
    end else if (position[0][2:1] == 2'd1) begin
      operand_re <= wide_im;
      operand_im <= negative_re;
    end else if (position[0][2:1] == 2'd2) begin
      operand_re <= sum;
      operand_im <= difference;
    end else begin
      operand_re <= difference;
      operand_im <= negative_sum;
    end
    position[1] <= position[0];
  end

  // Rows: 11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1, or 2^14 alone
  logic [SUM_WIDTH-1:0] re_rows [3];
  logic [SUM_WIDTH-1:0] im_rows [3];

  fft_twiddle_eighth_rows #(
    .OPERAND_WIDTH(OPERAND_WIDTH),
    .SUM_WIDTH(SUM_WIDTH)
  ) u_rows_re (
    .clk(clk),
    .operand(operand_re),
    .scaled(scaled),
    .rows(re_rows)
  );

  fft_twiddle_eighth_rows #(
    .OPERAND_WIDTH(OPERAND_WIDTH),
    .SUM_WIDTH(SUM_WIDTH)
  ) u_rows_im (
    .clk(clk),
    .operand(operand_im),
    .scaled(scaled),
    .rows(im_rows)
  );

  always_ff @(posedge clk) begin
    position[2] <= position[1];
    position[3] <= position[2];
    out_position <= position[3];
  end

  // Rounded results
  channelizer_round #(
    .ROWS(3),
    .SUM_WIDTH(SUM_WIDTH),
    .WIDTH(WIDTH)
  ) u_round_re (
    .clk(clk),
    .rows(re_rows),
    .result(out_re)
  );

  channelizer_round #(
    .ROWS(3),
    .SUM_WIDTH(SUM_WIDTH),
    .WIDTH(WIDTH)
  ) u_round_im (
    .clk(clk),
    .rows(im_rows),
    .result(out_im)
  );

endmodule
