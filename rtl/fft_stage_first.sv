// First radix-2 stage. Its input is real, so the delay of 1,024 values holds
// 16-bit reals, four to a word of one memory: the word of four values is
// written once they are all in, and the word stored 1,024 values earlier is
// read four cycles before its first value is due, through the read register
// by the memory and a copy by the butterfly. The -j of the last quarter
// is applied on the way out, since the stored values have no imaginary part.
module fft_stage_first (
  input  logic clk,
  input  logic reset,
  input  logic signed [14:0] in_sample,
  input  logic [10:0] in_position,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [10:0] out_position,

  // Delay memory
  output logic memory_enable,
  output logic memory_write,
  output logic [7:0] memory_address,
  output logic [63:0] memory_write_data,
  input  logic [63:0] memory_read_data
);

  logic [9:0] time_count;
  logic read_pending;
  logic [63:0] read_word;
  logic [63:0] read_copy;
  logic [3:0] lane_select;
  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [15:0] store;
  logic second_half;

  // Schedule
  always_ff @(posedge clk) begin
    if (reset) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    memory_enable <= time_count[1:0] == 2'd0 || time_count[1:0] == 2'd3;
    memory_write <= time_count[1:0] == 2'd3;
    if (time_count[1:0] == 2'd3) begin
      memory_address <= time_count[9:2];
    end else begin
      memory_address <= time_count[9:2] + 1'b1;
    end
    read_pending <= memory_enable & ~memory_write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_word <= memory_read_data;
    end
  end

  always_ff @(posedge clk) begin
    read_copy <= read_word;
  end

  // Lane of the word due next cycle, one-hot
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_select[lane] <= time_count[1:0] + 2'd1 == 2'(lane);
    end
  end

  always_comb begin
    a = '0;
    for (int lane = 0; lane < 4; lane++) begin
      a = a | (read_copy[16*lane +: 16] & {16{lane_select[lane]}});
    end
  end

  // Butterfly
  assign b = 16'(in_sample);
  assign second_half = in_position[10];
  assign store = second_half ? a - b : b;

  always_ff @(posedge clk) begin
    memory_write_data <= {store, memory_write_data[63:16]};
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      out_re <= a + b;
      out_im <= '0;
    end else if (in_position[9]) begin
      out_re <= '0;
      out_im <= -a;
    end else begin
      out_re <= a;
      out_im <= '0;
    end
    out_position <= in_position ^ 11'h400;
  end

endmodule
