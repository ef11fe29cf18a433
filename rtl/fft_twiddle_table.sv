// Twiddle factors of stages 6 and 8 from the constant tables, as C, C + S
// and C - S. The factor is due at the multiplier with its value, so it is
// looked up two cycles ahead. The sums are constants, folded at elaboration.
module fft_twiddle_table #(
  parameter int SIZE = 128
) (
  input  logic clk,
  input  logic [10:0] position,
  output logic signed [15:0] cosine,
  output logic signed [15:0] cosine_plus_sine,
  output logic signed [15:0] cosine_minus_sine
);

  import fft_twiddle_constants::*;

  localparam int SIZE_BITS = $clog2(SIZE);
  localparam int QUARTER_BITS = SIZE_BITS - 2;
  localparam int LOOKAHEAD = 2;

  logic [10:0] target;
  logic unused_bits;
  logic [SIZE_BITS-1:0] block_offset;
  logic [1:0] quarter;
  logic [QUARTER_BITS-1:0] offset;
  logic [SIZE_BITS-1:0] offset_wide;
  logic [SIZE_BITS-1:0] exponent_next;
  logic [SIZE_BITS-1:0] exponent;

  // Exponent u k(r) of the value LOOKAHEAD cycles ahead
  assign target = position + 11'(LOOKAHEAD);
  assign block_offset = target[SIZE_BITS-1:0];
  assign unused_bits = ^target;
  assign quarter = block_offset[SIZE_BITS-1:SIZE_BITS-2];
  assign offset = block_offset[QUARTER_BITS-1:0];
  assign offset_wide = SIZE_BITS'(offset);

  always_comb begin
    case (quarter)
      2'd1: exponent_next = offset_wide << 1;
      2'd2: exponent_next = offset_wide;
      2'd3: exponent_next = offset_wide + (offset_wide << 1);
      default: exponent_next = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    exponent <= exponent_next;
  end

  // Tables of C, C + S and C - S, packed by exponent
  function automatic logic [16*SIZE-1:0] table_of(int kind);
    logic [16*SIZE-1:0] packed_table;
    logic signed [15:0] cosine_entry;
    logic signed [15:0] sine_entry;
    for (int entry = 0; entry < SIZE; entry++) begin
      cosine_entry = SIZE == 128 ? W128_COS[entry % 128] : W32_COS[entry % 32];
      sine_entry = SIZE == 128 ? W128_SIN[entry % 128] : W32_SIN[entry % 32];
      if (kind == 0) begin
        packed_table[16*entry +: 16] = cosine_entry;
      end else if (kind == 1) begin
        packed_table[16*entry +: 16] = cosine_entry + sine_entry;
      end else begin
        packed_table[16*entry +: 16] = cosine_entry - sine_entry;
      end
    end
    return packed_table;
  endfunction

  localparam logic [16*SIZE-1:0] COSINES = table_of(0);
  localparam logic [16*SIZE-1:0] PLUS = table_of(1);
  localparam logic [16*SIZE-1:0] MINUS = table_of(2);

  logic signed [15:0] cosine_next;
  logic signed [15:0] plus_next;
  logic signed [15:0] minus_next;

  assign cosine_next = COSINES[16*exponent +: 16];
  assign plus_next = PLUS[16*exponent +: 16];
  assign minus_next = MINUS[16*exponent +: 16];

  always_ff @(posedge clk) begin
    cosine <= cosine_next;
    cosine_plus_sine <= plus_next;
    cosine_minus_sine <= minus_next;
  end

endmodule
