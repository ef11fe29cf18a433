// Radix-2 single-path delay feedback stage whose delay of DELAY complex
// values sits in a pair of single-port memories, one value to a word. Value t
// goes to memory t mod 2 at word (t div 2) mod (DELAY/2). Each cycle one
// memory is written and the other read. The word read five cycles ahead is
// the one stored DELAY values earlier, so the line is exactly DELAY long; it
// passes the read register by the memory and a copy by the butterfly. The
// input is registered before the butterfly too.
module fft_stage_memory #(
  parameter int DELAY = 512,
  parameter int WIDTH = 16,
  parameter bit ROTATE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic [10:0] in_position,
  output logic signed [WIDTH:0] out_re,
  output logic signed [WIDTH:0] out_im,
  output logic [10:0] out_position,

  // Memory pair
  output logic [1:0] memory_enable,
  output logic [1:0] memory_write,
  output logic [$clog2(DELAY)-2:0] memory_address [2],
  output logic [63:0] memory_write_data,
  input  logic [63:0] memory_read_data [2]
);

  localparam int BIT = $clog2(DELAY);

  logic [BIT-1:0] time_count;
  logic [BIT-1:0] read_time;
  logic unused_bits;
  logic [1:0] read_pending;
  logic [63:0] read_word [2];
  logic [1:0] copy_pending;
  logic [WIDTH:0] copy_re [2];
  logic [WIDTH:0] copy_im [2];
  logic [1:0] read_select;
  logic signed [WIDTH-1:0] input_re;
  logic signed [WIDTH-1:0] input_im;
  logic [10:0] input_position;
  logic signed [WIDTH:0] a_re;
  logic signed [WIDTH:0] a_im;
  logic signed [WIDTH:0] b_re;
  logic signed [WIDTH:0] b_im;
  logic signed [WIDTH:0] sum_re;
  logic signed [WIDTH:0] sum_im;
  logic signed [WIDTH:0] difference_re;
  logic signed [WIDTH:0] difference_im;
  logic signed [WIDTH:0] store_re;
  logic signed [WIDTH:0] store_im;
  logic second_half;
  logic rotate_now;

  // Schedule
  always_ff @(posedge clk) begin
    if (reset) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + 1'b1;
    end
  end

  // Copies of the parity of the time, one for each half of the word, select
  // the read register that holds the value due now
  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= '0;
    end else begin
      read_select <= {2{~time_count[0]}};
    end
  end

  assign read_time = time_count + BIT'(5);

  always_ff @(posedge clk) begin
    for (int memory = 0; memory < 2; memory++) begin
      memory_enable[memory] <= 1'b1;
      if (time_count[0] == memory[0]) begin
        memory_write[memory] <= 1'b1;
        memory_address[memory] <= time_count[BIT-1:1];
      end else begin
        memory_write[memory] <= 1'b0;
        memory_address[memory] <= read_time[BIT-1:1];
      end
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    read_pending <= memory_enable & ~memory_write;
    copy_pending <= read_pending;
  end

  always_ff @(posedge clk) begin
    for (int memory = 0; memory < 2; memory++) begin
      if (read_pending[memory]) begin
        read_word[memory] <= memory_read_data[memory];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int memory = 0; memory < 2; memory++) begin
      if (copy_pending[memory]) begin
        copy_re[memory] <= read_word[memory][WIDTH:0];
        copy_im[memory] <= read_word[memory][32+WIDTH:32];
      end
    end
  end

  assign a_re = copy_re[read_select[0]];
  assign a_im = copy_im[read_select[1]];
  assign unused_bits = ^{read_time[0], read_word[0][63:33+WIDTH], read_word[0][31:WIDTH+1], read_word[1][63:33+WIDTH], read_word[1][31:WIDTH+1]};

  // Butterfly
  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
    input_position <= in_position;
  end

  assign b_re = (WIDTH+1)'(input_re);
  assign b_im = (WIDTH+1)'(input_im);
  assign second_half = input_position[BIT];

  generate
    if (ROTATE) begin : g_rotate
      assign rotate_now = input_position[BIT-1];
    end else begin : g_plain
      assign rotate_now = 1'b0;
    end
  endgenerate

  assign sum_re = a_re + b_re;
  assign sum_im = a_im + b_im;
  assign difference_re = rotate_now ? a_im - b_im : a_re - b_re;
  assign difference_im = rotate_now ? b_re - a_re : a_im - b_im;
  assign store_re = second_half ? difference_re : b_re;
  assign store_im = second_half ? difference_im : b_im;

  always_ff @(posedge clk) begin
    memory_write_data <= '0;
    memory_write_data[WIDTH:0] <= store_re;
    memory_write_data[32+WIDTH:32] <= store_im;
  end

  always_ff @(posedge clk) begin
    out_re <= second_half ? sum_re : a_re;
    out_im <= second_half ? sum_im : a_im;
    out_position <= input_position - 11'(DELAY);
  end

endmodule
