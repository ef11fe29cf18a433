// Twiddle factors of stages 2 and 4, read from a twiddle memory and given as
// C, C + S and C - S. The factor is due at the multiplier with its value, so
// it is looked up seven cycles ahead: exponent, memory address, memory read,
// read register, its copy, the half of the word with the quarter-wave
// rotation, and the sums. The W_2048 memory holds a
// quarter wave, so exponents beyond it are rotated by -j, which swaps and
// negates C and S exactly.
module fft_twiddle_fetch #(
  parameter int SIZE = 2048,
  parameter bit QUARTER = 1'b1
) (
  input  logic clk,
  input  logic run,
  input  logic [10:0] position,
  output logic fetch_enable,
  output logic [7:0] fetch_address,
  input  logic [63:0] read_word,
  output logic signed [15:0] cosine,
  output logic signed [16:0] cosine_plus_sine,
  output logic signed [16:0] cosine_minus_sine
);

  localparam int SIZE_BITS = $clog2(SIZE);
  localparam int QUARTER_BITS = SIZE_BITS - 2;
  localparam int LOOKAHEAD = 7;

  logic [10:0] target;
  logic unused_bits;
  logic [SIZE_BITS-1:0] block_offset;
  logic [1:0] quarter;
  logic [QUARTER_BITS-1:0] offset;
  logic [QUARTER_BITS+1:0] offset_wide;
  logic [QUARTER_BITS+1:0] exponent_next;
  logic [QUARTER_BITS+1:0] exponent;
  logic [8:0] table_index;
  logic [1:0] rotation;
  logic [3:0] half_stage;
  logic [1:0] rotation_stage [4];
  logic [3:0] zero_stage;
  logic signed [15:0] rotated_cosine;
  logic signed [15:0] rotated_sine;
  logic signed [15:0] word_cosine;
  logic signed [15:0] word_sine;

  // Exponent u k(r) of the value LOOKAHEAD cycles ahead
  assign target = position + 11'(LOOKAHEAD);
  assign block_offset = target[SIZE_BITS-1:0];
  assign unused_bits = ^target;
  assign quarter = block_offset[SIZE_BITS-1:SIZE_BITS-2];
  assign offset = block_offset[QUARTER_BITS-1:0];
  assign offset_wide = (QUARTER_BITS+2)'(offset);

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

  // Memory address
  generate
    if (QUARTER) begin : g_quarter
      assign table_index = exponent[8:0];
      assign rotation = exponent[10:9];
    end else begin : g_whole
      assign table_index = exponent[8:0];
      assign rotation = 2'd0;
    end
  endgenerate

  assign fetch_enable = run;
  assign fetch_address = table_index[8:1];

  always_ff @(posedge clk) begin
    half_stage <= {half_stage[2:0], table_index[0]};
    zero_stage <= {zero_stage[2:0], exponent == '0};
    rotation_stage[0] <= rotation;
    rotation_stage[1] <= rotation_stage[0];
    rotation_stage[2] <= rotation_stage[1];
    rotation_stage[3] <= rotation_stage[2];
  end

  // Factor
  assign word_cosine = half_stage[3] ? read_word[47:32] : read_word[15:0];
  assign word_sine = half_stage[3] ? read_word[63:48] : read_word[31:16];

  always_ff @(posedge clk) begin
    if (zero_stage[3]) begin
      rotated_cosine <= 16'sd16384;
      rotated_sine <= '0;
    end else begin
      case (rotation_stage[3])
        2'd1: begin
          rotated_cosine <= -word_sine;
          rotated_sine <= word_cosine;
        end
        2'd2: begin
          rotated_cosine <= -word_cosine;
          rotated_sine <= -word_sine;
        end
        2'd3: begin
          rotated_cosine <= word_sine;
          rotated_sine <= -word_cosine;
        end
        default: begin
          rotated_cosine <= word_cosine;
          rotated_sine <= word_sine;
        end
      endcase
    end
  end

  // Sums
  always_ff @(posedge clk) begin
    cosine <= rotated_cosine;
    cosine_plus_sine <= 17'(rotated_cosine) + 17'(rotated_sine);
    cosine_minus_sine <= 17'(rotated_cosine) - 17'(rotated_sine);
  end

endmodule
