// Complex multiply by W = C - jS with the specification's rounding and
// saturation, using three real products:
//   re = C (a_re + a_im) - (C - S) a_im,   im = C (a_re + a_im) - (C + S) a_re.
// These are the same integers as a_re C + a_im S and a_im C - a_re S, so the
// rounding is unchanged. The factor comes with its value, as C, C + S and
// C - S. Five register stages: input, operand sum and factor digits, product
// rows, the two rows of each sum, and the rounded, saturated result.
module fft_twiddle_multiplier #(
  parameter int WIDTH = 17,
  parameter int PAIR_WIDTH = 17,
  parameter int SUM_WIDTH = WIDTH + 17
) (
  input  logic clk,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic [10:0] in_position,
  input  logic signed [15:0] cosine,
  input  logic signed [PAIR_WIDTH-1:0] cosine_plus_sine,
  input  logic signed [PAIR_WIDTH-1:0] cosine_minus_sine,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic [10:0] out_position
);

  localparam int PAIR_DIGITS = (PAIR_WIDTH + 1) / 2;

  // Each product keeps four rows, so the product stage has at most three
  // adder levels after the digit multiplexers
  localparam int KEPT = 4;

  // Input registers
  logic signed [WIDTH-1:0] value_re;
  logic signed [WIDTH-1:0] value_im;
  logic signed [15:0] factor_cosine;
  logic signed [PAIR_WIDTH-1:0] factor_plus;
  logic signed [PAIR_WIDTH-1:0] factor_minus;
  logic [10:0] position [4];

  always_ff @(posedge clk) begin
    value_re <= in_re;
    value_im <= in_im;
    factor_cosine <= cosine;
    factor_plus <= cosine_plus_sine;
    factor_minus <= cosine_minus_sine;
    position[0] <= in_position;
  end

  // Operands and factor digits
  logic signed [WIDTH:0] operand_sum [1];
  logic signed [WIDTH-1:0] operand_re [1];
  logic signed [WIDTH-1:0] operand_im [1];
  logic [7:0] cosine_one;
  logic [7:0] cosine_two;
  logic [7:0] cosine_negative;
  logic [PAIR_DIGITS-1:0] plus_one;
  logic [PAIR_DIGITS-1:0] plus_two;
  logic [PAIR_DIGITS-1:0] plus_negative;
  logic [PAIR_DIGITS-1:0] minus_one;
  logic [PAIR_DIGITS-1:0] minus_two;
  logic [PAIR_DIGITS-1:0] minus_negative;
  logic [7:0] common_one [1];
  logic [7:0] common_two [1];
  logic [7:0] common_negative [1];
  logic [PAIR_DIGITS-1:0] re_one [1];
  logic [PAIR_DIGITS-1:0] re_two [1];
  logic [PAIR_DIGITS-1:0] re_negative [1];
  logic [PAIR_DIGITS-1:0] im_one [1];
  logic [PAIR_DIGITS-1:0] im_two [1];
  logic [PAIR_DIGITS-1:0] im_negative [1];

  channelizer_booth_encode #(
    .WIDTH(16)
  ) u_cosine_digits (
    .value(factor_cosine),
    .one(cosine_one),
    .two(cosine_two),
    .negative(cosine_negative)
  );

  channelizer_booth_encode #(
    .WIDTH(PAIR_WIDTH)
  ) u_plus_digits (
    .value(factor_plus),
    .one(plus_one),
    .two(plus_two),
    .negative(plus_negative)
  );

  channelizer_booth_encode #(
    .WIDTH(PAIR_WIDTH)
  ) u_minus_digits (
    .value(factor_minus),
    .one(minus_one),
    .two(minus_two),
    .negative(minus_negative)
  );

  // The two pair products are subtracted, so their digits change sign
  always_ff @(posedge clk) begin
    operand_sum[0] <= value_re + value_im;
    operand_re[0] <= value_re;
    operand_im[0] <= value_im;
    common_one[0] <= cosine_one;
    common_two[0] <= cosine_two;
    common_negative[0] <= cosine_negative;
    re_one[0] <= minus_one;
    re_two[0] <= minus_two;
    re_negative[0] <= ~minus_negative;
    im_one[0] <= plus_one;
    im_two[0] <= plus_two;
    im_negative[0] <= ~plus_negative;
    position[1] <= position[0];
  end

  // Product rows
  logic [SUM_WIDTH-1:0] common_rows [KEPT];
  logic [SUM_WIDTH-1:0] re_rows [KEPT];
  logic [SUM_WIDTH-1:0] im_rows [KEPT];

  channelizer_product_sum #(
    .TERMS(1),
    .A_WIDTH(WIDTH + 1),
    .DIGITS(8),
    .SUM_WIDTH(SUM_WIDTH),
    .KEPT_ROWS(KEPT),
    .CONSTANT(SUM_WIDTH'(8192))
  ) u_common (
    .clk(clk),
    .a(operand_sum),
    .b_one(common_one),
    .b_two(common_two),
    .b_negative(common_negative),
    .rows(common_rows)
  );

  channelizer_product_sum #(
    .TERMS(1),
    .A_WIDTH(WIDTH),
    .DIGITS(PAIR_DIGITS),
    .SUM_WIDTH(SUM_WIDTH),
    .KEPT_ROWS(KEPT),
    .CONSTANT('0)
  ) u_re (
    .clk(clk),
    .a(operand_im),
    .b_one(re_one),
    .b_two(re_two),
    .b_negative(re_negative),
    .rows(re_rows)
  );

  channelizer_product_sum #(
    .TERMS(1),
    .A_WIDTH(WIDTH),
    .DIGITS(PAIR_DIGITS),
    .SUM_WIDTH(SUM_WIDTH),
    .KEPT_ROWS(KEPT),
    .CONSTANT('0)
  ) u_im (
    .clk(clk),
    .a(operand_re),
    .b_one(im_one),
    .b_two(im_two),
    .b_negative(im_negative),
    .rows(im_rows)
  );

  always_ff @(posedge clk) begin
    position[2] <= position[1];
    position[3] <= position[2];
    out_position <= position[3];
  end

  // Rounded sums
  logic [SUM_WIDTH-1:0] re_terms [2*KEPT];
  logic [SUM_WIDTH-1:0] im_terms [2*KEPT];

  for (genvar row = 0; row < KEPT; row++) begin : g_terms
    assign re_terms[row] = common_rows[row];
    assign re_terms[KEPT+row] = re_rows[row];
    assign im_terms[row] = common_rows[row];
    assign im_terms[KEPT+row] = im_rows[row];
  end

  channelizer_round #(
    .ROWS(2 * KEPT),
    .SUM_WIDTH(SUM_WIDTH),
    .WIDTH(WIDTH)
  ) u_round_re (
    .clk(clk),
    .rows(re_terms),
    .result(out_re)
  );

  channelizer_round #(
    .ROWS(2 * KEPT),
    .SUM_WIDTH(SUM_WIDTH),
    .WIDTH(WIDTH)
  ) u_round_im (
    .clk(clk),
    .rows(im_terms),
    .result(out_im)
  );

endmodule
