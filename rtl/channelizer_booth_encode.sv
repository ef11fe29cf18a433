// Radix-4 Booth digits of a signed operand: digit i is -2..2 from bits
// 2i+1, 2i and 2i-1, given as one, two and negative. An odd width is
// sign-extended by one bit.
module channelizer_booth_encode #(
  parameter int WIDTH = 16,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic signed [WIDTH-1:0] value,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two,
  output logic [DIGITS-1:0] negative
);

  logic [2*DIGITS:0] extended;

  assign extended = {(2*DIGITS)'(value), 1'b0};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      one[digit] = extended[2*digit+1] ^ extended[2*digit];
      two[digit] = (extended[2*digit+2 -: 3] == 3'b011) || (extended[2*digit+2 -: 3] == 3'b100);
      negative[digit] = extended[2*digit+2];
    end
  end

endmodule
