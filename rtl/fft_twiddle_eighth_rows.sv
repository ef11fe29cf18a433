// Rows of operand x 11585 (scaled) or operand x 16384, plus 8192, reduced to
// three carry-save rows and registered. Rows carry no sign extension: each
// sign bit is inverted and the -2^n is part of the constant row.
module fft_twiddle_eighth_rows #(
  parameter int OPERAND_WIDTH = 27,
  parameter int SUM_WIDTH = 41
) (
  input  logic clk,
  input  logic signed [OPERAND_WIDTH-1:0] operand,
  input  logic scaled,
  output logic [SUM_WIDTH-1:0] rows [3]
);

  localparam int SHIFTS [6] = '{0, 6, 8, 10, 11, 13};

  function automatic logic [SUM_WIDTH-1:0] fixed_part();
    logic [SUM_WIDTH-1:0] value;
    value = SUM_WIDTH'(8192);
    for (int row = 0; row < 6; row++) begin
      value = value - (SUM_WIDTH'(1) << (OPERAND_WIDTH - 1 + SHIFTS[row]));
    end
    return value;
  endfunction

  localparam logic [SUM_WIDTH-1:0] FIXED = fixed_part();

  logic [OPERAND_WIDTH-1:0] encoded;
  logic [SUM_WIDTH-1:0] partial [7];
  logic [SUM_WIDTH-1:0] reduced [3];

  assign encoded = {~operand[OPERAND_WIDTH-1], operand[OPERAND_WIDTH-2:0]};

  // An unused row holds zero, whose encoding is the inverted sign alone
  for (genvar row = 0; row < 5; row++) begin : g_row
    logic [OPERAND_WIDTH-1:0] gated;

    assign gated = scaled ? encoded : {1'b1, {(OPERAND_WIDTH-1){1'b0}}};
    assign partial[row] = SUM_WIDTH'(gated) << SHIFTS[row];
  end

  // The top row moves from 2^13 to 2^14 for a factor of one
  logic [SUM_WIDTH-1:0] top_scaled;
  logic [SUM_WIDTH-1:0] top_plain;

  assign top_scaled = SUM_WIDTH'(encoded) << 13;
  assign top_plain = (SUM_WIDTH'(encoded) << 14) - (SUM_WIDTH'(1) << (OPERAND_WIDTH + 12));
  assign partial[5] = scaled ? top_scaled : top_plain;
  assign partial[6] = FIXED;

  channelizer_compress #(
    .ROWS(7),
    .KEPT(3),
    .WIDTH(SUM_WIDTH)
  ) u_compress (
    .rows_in(partial),
    .rows_out(reduced)
  );

  always_ff @(posedge clk) begin
    rows <= reduced;
  end

endmodule
