// One track slot: its train state, its compare against the broadcast burst,
// and its update.
module track_slot (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic start,
  input  logic age_tick,

  // Broadcast burst
  input  logic [13:0] burst_start,
  input  logic [11:0] burst_pri,
  input  logic [3:0] burst_width,
  input  logic [4:0] burst_amp,
  input  logic [13:0] burst_last,

  // Match settings
  input  logic [7:0] tolerance_time,
  input  logic [7:0] tolerance_pri,
  input  logic [3:0] tolerance_width,
  input  logic [3:0] tolerance_amp,
  input  logic [7:0] stale_age,

  // Update
  input  logic write,
  input  logic load,

  // Results
  output logic [8:0] score,
  output logic free,
  output logic [5:0] hops
);

  localparam logic [8:0] NO_MATCH = 9'h1FF;

  // Train state. Nothing reads a slot's bin (a hop takes the burst's own),
  // so it is not stored.
  logic valid;
  logic [13:0] last;
  logic [11:0] pri;
  logic [3:0] width;
  logic [4:0] amp;

  // The slot counts its remaining life down from stale_age instead of its
  // age up, so that the stale test is a zero test. Settings only change
  // while run is 0 and every start clears the slots, so the two agree.
  logic [7:0] life;
  logic live;

  assign live = valid & (life != 8'd0);

  // Cycle 1: differences
  logic [14:0] time_raw;
  logic time_wrapped;
  logic [14:0] time_difference;
  logic [12:0] pri_difference;
  logic [4:0] width_difference;
  logic [5:0] amp_difference;

  // dt - pri = start - last - pri + 2^14 when start < last; the wrap only
  // flips bit 14, which keeps one carry chain on the path.
  assign time_raw = {1'b0, burst_start} - {1'b0, last} - {3'b000, pri};
  assign time_wrapped = burst_start < last;

  always_ff @(posedge clk) begin
    time_difference <= {time_raw[14] ^ time_wrapped, time_raw[13:0]};
    pri_difference <= {1'b0, burst_pri} - {1'b0, pri};
    width_difference <= {1'b0, burst_width} - {1'b0, width};
    amp_difference <= {1'b0, burst_amp} - {1'b0, amp};
  end

  // Cycle 2: tolerance compares and score
  // Offsets beyond +-255 can never pass a tolerance. Within that range a
  // negative difference is taken as its ones' complement, |d| - 1, so the
  // compare becomes strict and the missing 1 goes into the score's sum.
  logic time_near;
  logic pri_near;
  logic time_negative;
  logic pri_negative;
  logic width_negative;
  logic amp_negative;
  logic [7:0] time_magnitude;
  logic [7:0] pri_magnitude;
  logic [3:0] width_magnitude;
  logic [4:0] amp_magnitude;
  logic time_ok;
  logic pri_ok;
  logic width_ok;
  logic amp_ok;
  logic match;
  logic [8:0] match_score;

  assign time_near = (time_difference[14:8] == 7'h00) | (time_difference[14:8] == 7'h7F);
  assign pri_near = (pri_difference[12:8] == 5'h00) | (pri_difference[12:8] == 5'h1F);

  assign time_negative = time_difference[14];
  assign pri_negative = pri_difference[12];
  assign width_negative = width_difference[4];
  assign amp_negative = amp_difference[5];

  assign time_magnitude = time_difference[7:0] ^ {8{time_negative}};
  assign pri_magnitude = pri_difference[7:0] ^ {8{pri_negative}};
  assign width_magnitude = width_difference[3:0] ^ {4{width_negative}};
  assign amp_magnitude = amp_difference[4:0] ^ {5{amp_negative}};

  assign time_ok = time_near & ({time_magnitude, time_negative} < {tolerance_time, 1'b1});
  assign pri_ok = pri_near & ({pri_magnitude, pri_negative} < {tolerance_pri, 1'b1});
  assign width_ok = {width_magnitude, width_negative} < {tolerance_width, 1'b1};
  assign amp_ok = {amp_magnitude, amp_negative} < {1'b0, tolerance_amp, 1'b1};

  assign match = live & time_ok & pri_ok & width_ok & amp_ok;
  assign match_score = {1'b0, time_magnitude} + {1'b0, pri_magnitude}
                     + {8'd0, time_negative} + {8'd0, pri_negative};

  always_ff @(posedge clk) begin
    score <= match ? match_score : NO_MATCH;
    free <= ~live;
  end

  // Cycle 5: update
  // The fields load only on a write and the status also on the age tick and
  // start, each on its own gated clock, so neither needs a hold mux.
  logic field_clock;
  logic status_clock;
  logic status_enable;

  assign status_enable = write | start | (age_tick & live);

  clock_gate u_field_gate (
    .clk(clk),
    .enable(write),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(field_clock)
  );

  clock_gate u_status_gate (
    .clk(clk),
    .enable(status_enable),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(status_clock)
  );

  always_ff @(posedge field_clock) begin
    last <= burst_last;
    pri <= burst_pri;
    width <= burst_width;
    amp <= burst_amp;
    hops <= load ? 6'd1 : hops + {5'd0, hops != 6'h3F};
  end

  always_ff @(posedge status_clock) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= ~start & (write | valid);
    end
  end

  always_ff @(posedge status_clock) begin
    if (write) begin
      life <= stale_age;
    end else if (life != 8'd0) begin
      life <= life - 8'd1;
    end
  end

endmodule
