// Sum of TERMS signed products a[t] * b[t] plus CONSTANT, modulo
// 2^SUM_WIDTH, registered as KEPT_ROWS carry-save rows. b comes as its
// radix-4 Booth digits (channelizer_booth_encode) from a register.
//
// Each partial-product row is only as wide as a with one bit of growth. Its
// sign bit is inverted and the -2^n that this leaves is folded, for all rows
// at once, into the constant row, so no row is sign-extended. The +1 of a
// negated row sits in the free low bits of the next row of the same term.
module channelizer_product_sum #(
  parameter int TERMS = 2,
  parameter int A_WIDTH = 17,
  parameter int DIGITS = 8,
  parameter int SUM_WIDTH = 34,
  parameter int KEPT_ROWS = 2,
  parameter logic [SUM_WIDTH-1:0] CONSTANT = '0
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a [TERMS],
  input  logic [DIGITS-1:0] b_one [TERMS],
  input  logic [DIGITS-1:0] b_two [TERMS],
  input  logic [DIGITS-1:0] b_negative [TERMS],
  output logic [SUM_WIDTH-1:0] rows [KEPT_ROWS]
);

  localparam int LAST = 2 * (DIGITS - 1);

  function automatic logic [SUM_WIDTH-1:0] fixed_part();
    logic [SUM_WIDTH-1:0] value;
    value = CONSTANT;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (A_WIDTH + 2 * digit < SUM_WIDTH) begin
          value = value - (SUM_WIDTH'(1) << (A_WIDTH + 2 * digit));
        end
      end
    end
    return value;
  endfunction

  localparam logic [SUM_WIDTH-1:0] FIXED = fixed_part();

  // The first term's last +1 joins the constant row where that bit is free
  localparam bit SHARED = !FIXED[LAST];
  localparam int LOOSE = SHARED ? TERMS - 1 : TERMS;
  localparam int ROWS = TERMS * DIGITS + LOOSE + 1;

  logic [SUM_WIDTH-1:0] partial [ROWS];
  logic [SUM_WIDTH-1:0] reduced [KEPT_ROWS];

  // Partial products
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [A_WIDTH:0] magnitude;
      logic [A_WIDTH:0] signed_row;
      logic [A_WIDTH:0] encoded;
      logic [SUM_WIDTH-1:0] shifted;

      assign magnitude = b_two[term][digit] ? {a[term], 1'b0} : (b_one[term][digit] ? {a[term][A_WIDTH-1], a[term]} : '0);
      assign signed_row = b_negative[term][digit] ? ~magnitude : magnitude;
      assign encoded = {~signed_row[A_WIDTH], signed_row[A_WIDTH-1:0]};
      assign shifted = SUM_WIDTH'(encoded) << (2 * digit);

      if (digit == 0) begin : g_first
        assign partial[term*DIGITS+digit] = shifted;
      end else begin : g_next
        assign partial[term*DIGITS+digit] = shifted | (SUM_WIDTH'(b_negative[term][digit-1]) << (2 * digit - 2));
      end
    end
  end

  // Last +1 of each term, and the constant
  for (genvar term = 0; term < TERMS; term++) begin : g_loose
    if (!SHARED) begin : g_own
      assign partial[TERMS*DIGITS+term] = SUM_WIDTH'(b_negative[term][DIGITS-1]) << LAST;
    end else if (term > 0) begin : g_later
      assign partial[TERMS*DIGITS+term-1] = SUM_WIDTH'(b_negative[term][DIGITS-1]) << LAST;
    end
  end

  if (SHARED) begin : g_shared
    assign partial[ROWS-1] = FIXED | (SUM_WIDTH'(b_negative[0][DIGITS-1]) << LAST);
  end else begin : g_separate
    assign partial[ROWS-1] = FIXED;
  end

  channelizer_compress #(
    .ROWS(ROWS),
    .KEPT(KEPT_ROWS),
    .WIDTH(SUM_WIDTH)
  ) u_compress (
    .rows_in(partial),
    .rows_out(reduced)
  );

  always_ff @(posedge clk) begin
    rows <= reduced;
  end

endmodule
