// Burst correlator. It takes one bin's pulse decision with the burst fields of
// the bin's state word and returns the updated fields two cycles later, with a
// report when the bin's open burst closes. The first stage forms the frame
// distance, the interval and the pulse width, the second the new fields.
// The pulse detector drives clear during the start sweep, which zeroes the
// outputs because they are written into the state memories as they stand.
module burst_correlator
  import dfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic clear,
  input  logic [11:0] close_frames,
  input  logic [4:0] min_pulses,

  // Bin and its pulse decision
  input  logic valid,
  input  logic pulse,
  input  logic [4:0] amp_code,
  input  logic [TIME_WIDTH-1:0] frame,
  input  logic [9:0] position,

  // Burst fields read from the state word
  input  logic in_pulse,
  input  logic [3:0] width,
  input  logic open,
  input  logic [TIME_WIDTH-1:0] start,
  input  logic [TIME_WIDTH-1:0] last,
  input  logic [11:0] pri,
  input  logic [4:0] count,
  input  logic [3:0] max_width,
  input  logic [4:0] amp,

  // Burst fields to write back
  output logic next_in_pulse,
  output logic [3:0] next_width,
  output logic next_open,
  output logic [TIME_WIDTH-1:0] next_start,
  output logic [TIME_WIDTH-1:0] next_last,
  output logic [11:0] next_pri,
  output logic [4:0] next_count,
  output logic [3:0] next_max_width,
  output logic [4:0] next_amp,

  // Closed burst
  output logic report_valid,
  output logic [63:0] report
);

  // Stage 1: distance to the last leading edge, pulse width
  logic [TIME_WIDTH-1:0] elapsed;
  logic [11:0] interval;
  logic close_due;
  logic leading_edge;
  logic [3:0] width_now;

  assign elapsed = frame - last;
  assign interval = (elapsed > 14'd4095) ? 12'd4095 : elapsed[11:0];
  assign close_due = elapsed >= {2'b00, close_frames};
  assign leading_edge = pulse & ~in_pulse;

  always_comb begin
    if (!pulse) begin
      width_now = 4'd0;
    end else if (!in_pulse) begin
      width_now = 4'd1;
    end else if (width == 4'd15) begin
      width_now = 4'd15;
    end else begin
      width_now = width + 4'd1;
    end
  end

  logic valid_1;
  logic pulse_1;
  logic first_pulse_1;
  logic further_pulse_1;
  logic close_due_1;
  logic [11:0] interval_1;
  logic [3:0] width_now_1;
  logic [4:0] amp_code_1;
  logic [TIME_WIDTH-1:0] frame_1;
  logic [9:0] position_1;
  logic open_1;
  logic [TIME_WIDTH-1:0] start_1;
  logic [TIME_WIDTH-1:0] last_1;
  logic [11:0] pri_1;
  logic [4:0] count_1;
  logic [3:0] max_width_1;
  logic [4:0] amp_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid;
    end
  end

  always_ff @(posedge clk) begin
    pulse_1 <= pulse;
    first_pulse_1 <= leading_edge & ~open;
    further_pulse_1 <= leading_edge & open;
    close_due_1 <= close_due;
    interval_1 <= interval;
    width_now_1 <= width_now;
    amp_code_1 <= amp_code;
    frame_1 <= frame;
    position_1 <= position;
    open_1 <= open;
    start_1 <= start;
    last_1 <= last;
    pri_1 <= pri;
    count_1 <= count;
    max_width_1 <= max_width;
    amp_1 <= amp;
  end

  // Stage 2: new fields
  logic [11:0] pri_average;
  logic [11:0] pri_updated;
  logic [4:0] count_updated;
  logic [3:0] max_width_base;
  logic [4:0] amp_base;
  logic [3:0] max_width_updated;
  logic [4:0] amp_updated;
  logic close;
  logic [9:0] bin;

  assign pri_average = 12'(({2'b00, pri_1} + {1'b0, pri_1, 1'b0} + {2'b00, interval_1}) >> 2);
  assign pri_updated = (count_1 == 5'd1) ? interval_1 : pri_average;
  assign count_updated = (count_1 == 5'd31) ? 5'd31 : count_1 + 5'd1;

  assign max_width_base = first_pulse_1 ? 4'd0 : max_width_1;
  assign amp_base = first_pulse_1 ? 5'd0 : amp_1;
  assign max_width_updated = (width_now_1 > max_width_base) ? width_now_1 : max_width_base;
  assign amp_updated = (amp_code_1 > amp_base) ? amp_code_1 : amp_base;

  assign close = ~pulse_1 & open_1 & close_due_1;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      bin[i] = position_1[9 - i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= valid_1 & close & (count_1 >= min_pulses) & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    report <= {amp_1, max_width_1, count_1, pri_1, last_1, start_1, bin};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      next_in_pulse <= 1'b0;
      next_width <= '0;
    end else begin
      next_in_pulse <= pulse_1;
      next_width <= width_now_1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear || close) begin
      next_open <= 1'b0;
      next_start <= '0;
      next_last <= '0;
      next_pri <= '0;
      next_count <= '0;
      next_max_width <= '0;
      next_amp <= '0;
    end else begin
      next_open <= open_1 | first_pulse_1;
      next_start <= first_pulse_1 ? frame_1 : start_1;
      next_last <= (first_pulse_1 | further_pulse_1) ? frame_1 : last_1;
      if (first_pulse_1) begin
        next_pri <= '0;
        next_count <= 5'd1;
      end else if (further_pulse_1) begin
        next_pri <= pri_updated;
        next_count <= count_updated;
      end else begin
        next_pri <= pri_1;
        next_count <= count_1;
      end
      next_max_width <= pulse_1 ? max_width_updated : max_width_1;
      next_amp <= pulse_1 ? amp_updated : amp_1;
    end
  end

endmodule
