// Polyphase filter: four taps of the 8,192-tap symmetric prototype, one per
// frame of the four-frame window, for each sample. The three older samples
// come from three one-frame delay lines in memory, four 16-bit slots to a
// word, and the four coefficients from one word of each coefficient memory.
// Each line reads the word of group G (positions 4G to 4G+3) once the first
// sample of the group is captured, and writes the group back four cycles
// later: line 0 the new samples, lines 1 and 2 the word just read from the
// line before. Words with even G sit in the first memory of a line. Every
// word read from a memory passes its read register and then a copy by the
// arithmetic before any logic, because the memories stand at the edges.
module polyphase_filter (
  input  logic clk,
  input  logic reset,

  // Captured samples
  input  logic sample_active,
  input  logic signed [11:0] sample,
  input  logic sample_flag,
  input  logic [10:0] sample_position,

  // Filter output, ten cycles after the sample was at the port
  output logic signed [14:0] filtered,

  // Coefficient window
  input  logic coef_window_req,
  input  logic coef_window_write,
  input  logic [9:0] coef_window_address,
  input  logic [63:0] coef_window_wdata,
  output logic coef_window_ack,
  output logic [63:0] coef_window_rdata
);

  logic [8:0] group;
  logic group_read;
  logic group_write;

  assign group = sample_position[10:2];
  assign group_read = sample_active && sample_position[1:0] == 2'd0;
  assign group_write = sample_active && sample_position[1:0] == 2'd3;

  // History memory controls
  logic [5:0] history_enable;
  logic [5:0] history_write;
  logic [7:0] history_address [6];
  logic [63:0] history_write_data [6];
  logic [63:0] history_read_data [6];
  logic [5:0] history_pending;
  logic [63:0] history_word [6];
  logic [5:0] history_copy_pending;
  logic [47:0] history_copy [6];
  logic [63:0] new_word;

  always_ff @(posedge clk) begin
    for (int memory = 0; memory < 6; memory++) begin
      history_enable[memory] <= (group_read || group_write) && group[0] == memory[0];
      history_write[memory] <= group_write;
      history_address[memory] <= group[8:1];
    end
    history_pending <= history_enable & ~history_write;
    history_copy_pending <= history_pending;
  end

  always_ff @(posedge clk) begin
    for (int memory = 0; memory < 6; memory++) begin
      if (history_pending[memory]) begin
        history_word[memory] <= history_read_data[memory];
      end
    end
  end

  // Sample bits only; the flags are not used by the arithmetic
  always_ff @(posedge clk) begin
    for (int memory = 0; memory < 6; memory++) begin
      if (history_copy_pending[memory]) begin
        for (int slot = 0; slot < 4; slot++) begin
          history_copy[memory][12*slot +: 12] <= history_word[memory][16*slot +: 12];
        end
      end
    end
  end

  // New samples, oldest in the lowest slot
  always_ff @(posedge clk) begin
    new_word <= {3'b000, sample_flag, sample, new_word[63:16]};
  end

  assign history_write_data[0] = new_word;
  assign history_write_data[1] = new_word;
  assign history_write_data[2] = history_word[0];
  assign history_write_data[3] = history_word[1];
  assign history_write_data[4] = history_word[2];
  assign history_write_data[5] = history_word[3];

  sram_256x64 u_history_0 (
    .clk(clk),
    .enable(history_enable[0]),
    .write(history_write[0]),
    .address(history_address[0]),
    .write_data(history_write_data[0]),
    .read_data(history_read_data[0])
  );

  sram_256x64 u_history_1 (
    .clk(clk),
    .enable(history_enable[1]),
    .write(history_write[1]),
    .address(history_address[1]),
    .write_data(history_write_data[1]),
    .read_data(history_read_data[1])
  );

  sram_256x64 u_history_2 (
    .clk(clk),
    .enable(history_enable[2]),
    .write(history_write[2]),
    .address(history_address[2]),
    .write_data(history_write_data[2]),
    .read_data(history_read_data[2])
  );

  sram_256x64 u_history_3 (
    .clk(clk),
    .enable(history_enable[3]),
    .write(history_write[3]),
    .address(history_address[3]),
    .write_data(history_write_data[3]),
    .read_data(history_read_data[3])
  );

  sram_256x64 u_history_4 (
    .clk(clk),
    .enable(history_enable[4]),
    .write(history_write[4]),
    .address(history_address[4]),
    .write_data(history_write_data[4]),
    .read_data(history_read_data[4])
  );

  sram_256x64 u_history_5 (
    .clk(clk),
    .enable(history_enable[5]),
    .write(history_write[5]),
    .address(history_address[5]),
    .write_data(history_write_data[5]),
    .read_data(history_read_data[5])
  );

  // Coefficient memories and their window
  logic [3:0] coefficient_read;
  logic [7:0] coefficient_address [4];
  logic [63:0] coefficient_word [4];
  logic [3:0] coefficient_enable;
  logic [3:0] coefficient_write;
  logic [7:0] coefficient_memory_address [4];
  logic [63:0] coefficient_write_data;
  logic [63:0] coefficient_read_data [4];
  logic [7:0] forward_word;
  logic [7:0] backward_word;

  // Phase p reads word p/4 of the memory holding g[p] and g[p + 2048] and
  // the mirrored word of the two memories holding g[p + 4096] and g[p + 6144]
  assign forward_word = group[7:0];
  assign backward_word = ~group[7:0];
  assign coefficient_read = {4{group_read}};
  assign coefficient_address[0] = group[8] ? backward_word : forward_word;
  assign coefficient_address[1] = group[8] ? forward_word : backward_word;
  assign coefficient_address[2] = group[8] ? backward_word : forward_word;
  assign coefficient_address[3] = group[8] ? forward_word : backward_word;

  channelizer_memory_window #(
    .MEMORIES(4),
    .SELECT_WIDTH(2)
  ) u_coefficient_window (
    .clk(clk),
    .reset(reset),
    .read_enable(coefficient_read),
    .read_address(coefficient_address),
    .read_word(coefficient_word),
    .window_req(coef_window_req),
    .window_write(coef_window_write),
    .window_address(coef_window_address),
    .window_wdata(coef_window_wdata),
    .window_ack(coef_window_ack),
    .window_rdata(coef_window_rdata),
    .memory_enable(coefficient_enable),
    .memory_write(coefficient_write),
    .memory_address(coefficient_memory_address),
    .memory_write_data(coefficient_write_data),
    .memory_read_data(coefficient_read_data)
  );

  sram_256x64 u_coefficient_0 (
    .clk(clk),
    .enable(coefficient_enable[0]),
    .write(coefficient_write[0]),
    .address(coefficient_memory_address[0]),
    .write_data(coefficient_write_data),
    .read_data(coefficient_read_data[0])
  );

  sram_256x64 u_coefficient_1 (
    .clk(clk),
    .enable(coefficient_enable[1]),
    .write(coefficient_write[1]),
    .address(coefficient_memory_address[1]),
    .write_data(coefficient_write_data),
    .read_data(coefficient_read_data[1])
  );

  sram_256x64 u_coefficient_2 (
    .clk(clk),
    .enable(coefficient_enable[2]),
    .write(coefficient_write[2]),
    .address(coefficient_memory_address[2]),
    .write_data(coefficient_write_data),
    .read_data(coefficient_read_data[2])
  );

  sram_256x64 u_coefficient_3 (
    .clk(clk),
    .enable(coefficient_enable[3]),
    .write(coefficient_write[3]),
    .address(coefficient_memory_address[3]),
    .write_data(coefficient_write_data),
    .read_data(coefficient_read_data[3])
  );

  // Sample delay to the operand stage, where the words are in their copies
  logic signed [11:0] sample_delay [4];
  logic [1:0] lane_delay [4];
  logic [3:0] upper_delay;
  logic [3:0] odd_delay;
  logic [1:0] lane;
  logic [1:0] mirrored_lane;
  logic upper;
  logic odd;

  always_ff @(posedge clk) begin
    sample_delay[0] <= sample;
    sample_delay[1] <= sample_delay[0];
    sample_delay[2] <= sample_delay[1];
    sample_delay[3] <= sample_delay[2];
    lane_delay[0] <= sample_position[1:0];
    lane_delay[1] <= lane_delay[0];
    lane_delay[2] <= lane_delay[1];
    lane_delay[3] <= lane_delay[2];
    upper_delay <= {upper_delay[2:0], sample_position[10]};
    odd_delay <= {odd_delay[2:0], sample_position[2]};
  end

  assign lane = lane_delay[3];
  assign mirrored_lane = ~lane_delay[3];
  assign upper = upper_delay[3];
  assign odd = odd_delay[3];

  // Operands: tap k meets g[p + 2048 k] and x[n - 2048 (3 - k)]
  logic signed [11:0] tap_sample [4];
  logic [5:0] tap_one [4];
  logic [5:0] tap_two [4];
  logic [5:0] tap_negative [4];
  logic [5:0] sample_one [4];
  logic [5:0] sample_two [4];
  logic [5:0] sample_negative [4];
  logic signed [15:0] operand_coefficient [4];
  logic [47:0] line_word [3];

  assign line_word[0] = odd ? history_copy[1] : history_copy[0];
  assign line_word[1] = odd ? history_copy[3] : history_copy[2];
  assign line_word[2] = odd ? history_copy[5] : history_copy[4];

  assign tap_sample[0] = line_word[2][12*lane +: 12];
  assign tap_sample[1] = line_word[1][12*lane +: 12];
  assign tap_sample[2] = line_word[0][12*lane +: 12];
  assign tap_sample[3] = sample_delay[3];

  // Samples are registered as their Booth digits
  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    channelizer_booth_encode #(
      .WIDTH(12)
    ) u_digits (
      .value(tap_sample[tap]),
      .one(tap_one[tap]),
      .two(tap_two[tap]),
      .negative(tap_negative[tap])
    );
  end

  always_ff @(posedge clk) begin
    sample_one <= tap_one;
    sample_two <= tap_two;
    sample_negative <= tap_negative;
    operand_coefficient[0] <= upper ? coefficient_word[1][16*lane +: 16] : coefficient_word[0][16*lane +: 16];
    operand_coefficient[1] <= upper ? coefficient_word[3][16*lane +: 16] : coefficient_word[2][16*lane +: 16];
    operand_coefficient[2] <= upper ? coefficient_word[2][16*mirrored_lane +: 16] : coefficient_word[3][16*mirrored_lane +: 16];
    operand_coefficient[3] <= upper ? coefficient_word[0][16*mirrored_lane +: 16] : coefficient_word[1][16*mirrored_lane +: 16];
  end

  // Two pairs of products as carry-save rows, reduced over a second stage,
  // then the rounded sum with saturation
  logic signed [15:0] pair_coefficient [2][2];
  logic [5:0] pair_one [2][2];
  logic [5:0] pair_two [2][2];
  logic [5:0] pair_negative [2][2];
  logic [29:0] pair_rows [2][5];
  logic [29:0] all_rows [10];
  logic [29:0] reduced_rows [4];
  logic [29:0] sum_rows [4];

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign pair_coefficient[pair][0] = operand_coefficient[2*pair];
    assign pair_coefficient[pair][1] = operand_coefficient[2*pair+1];
    assign pair_one[pair][0] = sample_one[2*pair];
    assign pair_one[pair][1] = sample_one[2*pair+1];
    assign pair_two[pair][0] = sample_two[2*pair];
    assign pair_two[pair][1] = sample_two[2*pair+1];
    assign pair_negative[pair][0] = sample_negative[2*pair];
    assign pair_negative[pair][1] = sample_negative[2*pair+1];

    channelizer_product_sum #(
      .TERMS(2),
      .A_WIDTH(16),
      .DIGITS(6),
      .SUM_WIDTH(30),
      .KEPT_ROWS(5),
      .CONSTANT(pair == 0 ? 30'd8192 : 30'd0)
    ) u_sum (
      .clk(clk),
      .a(pair_coefficient[pair]),
      .b_one(pair_one[pair]),
      .b_two(pair_two[pair]),
      .b_negative(pair_negative[pair]),
      .rows(pair_rows[pair])
    );

    for (genvar row = 0; row < 5; row++) begin : g_row
      assign all_rows[5*pair+row] = pair_rows[pair][row];
    end
  end

  channelizer_compress #(
    .ROWS(10),
    .KEPT(4),
    .WIDTH(30)
  ) u_compress (
    .rows_in(all_rows),
    .rows_out(reduced_rows)
  );

  always_ff @(posedge clk) begin
    sum_rows <= reduced_rows;
  end

  channelizer_round #(
    .ROWS(4),
    .SUM_WIDTH(30),
    .WIDTH(15)
  ) u_round (
    .clk(clk),
    .rows(sum_rows),
    .result(filtered)
  );

endmodule
