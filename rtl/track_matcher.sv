// Track matcher. Each burst taken from the log is compared with every slot in
// a five-cycle pipeline: differences, tolerance compares and score, best of
// each group of 8, best group, then the update of the winning slot or of the
// lowest free one. Takes are spaced 5 cycles apart, so a burst always meets
// the state that the previous one left. A cycle later the written slot's hop
// count decides whether the burst's bin goes on to the confirmer.
module track_matcher
  import dfs_pkg::*;
#(
  parameter int SLOT_COUNT = SLOTS
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic start,
  input  logic run,
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t settings,
  input  logic frame_tick,
  input  logic [15:0] frame_index,
  /* verilator lint_on UNUSEDSIGNAL */

  // Burst log head
  input  logic entry_valid,
  input  logic [63:0] entry,
  output logic entry_take,

  // Hops and counters
  output logic hop_valid,
  output logic [9:0] hop_bin,
  output logic [31:0] hop_total,
  output logic [31:0] dropped_bursts
);

  localparam int GROUPS = (SLOT_COUNT + 7) / 8;
  localparam logic [8:0] NO_MATCH = 9'h1FF;

  // Local copies of the settings
  logic [7:0] tolerance_time;
  logic [7:0] tolerance_pri;
  logic [3:0] tolerance_width;
  logic [3:0] tolerance_amp;
  logic [7:0] stale_age;
  logic [5:0] min_hops;

  always_ff @(posedge clk) begin
    tolerance_time <= settings.tol_time;
    tolerance_pri <= settings.tol_pri;
    tolerance_width <= settings.tol_width;
    tolerance_amp <= settings.tol_amp;
    stale_age <= settings.stale_age;
    min_hops <= settings.min_hops;
  end

  // Age tick
  // Whether the next frame_tick ages the slots is known a frame ahead, so
  // only frame_tick itself is on the path to the slots' gates. The first
  // tick after a start is frame 0 and never ages them, also when the 16-bit
  // frame index wraps back to 0 later on.
  logic frame_seen;
  logic tick_ages;
  logic age_tick;

  always_ff @(posedge clk) begin
    if (reset | start) begin
      frame_seen <= 1'b0;
      tick_ages <= 1'b0;
    end else begin
      frame_seen <= frame_seen | frame_tick;
      tick_ages <= frame_seen & (frame_index[5:0] == 6'h3F);
    end
  end

  assign age_tick = frame_tick & tick_ages;

  // Take
  // The request is registered from the previous cycle's entry_valid, which
  // stays high until a take; run gates it once more so that no entry is
  // taken in the cycle in which run falls.
  logic take_request;
  logic take;
  logic [5:1] stage_valid;

  assign take = take_request & run & ~start;
  assign entry_take = take;

  always_ff @(posedge clk) begin
    if (reset | start) begin
      take_request <= 1'b0;
    end else begin
      take_request <= entry_valid & run & ~take_request & ~(|stage_valid[3:1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], take};
    end
  end

  // Broadcast registers, one copy for each group
  /* verilator lint_off UNUSEDSIGNAL */
  report_t burst;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GROUPS-1:0][13:0] broadcast_start;
  logic [GROUPS-1:0][11:0] broadcast_pri;
  logic [GROUPS-1:0][3:0] broadcast_width;
  logic [GROUPS-1:0][4:0] broadcast_amp;
  logic [GROUPS-1:0][13:0] broadcast_last;
  logic [9:0] burst_bin;

  assign burst = report_t'(entry);

  for (genvar g = 0; g < GROUPS; g++) begin : g_broadcast
    logic broadcast_clock;

    clock_gate u_broadcast_gate (
      .clk(clk),
      .enable(take),
      .reset(1'b0),
      .test_enable(test_enable),
      .gated_clk(broadcast_clock)
    );

    always_ff @(posedge broadcast_clock) begin
      broadcast_start[g] <= burst.start;
      broadcast_pri[g] <= burst.pri;
      broadcast_width[g] <= burst.width;
      broadcast_amp[g] <= burst.amp;
      broadcast_last[g] <= burst.last;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      burst_bin <= burst.bin;
    end
  end

  // Slots, cycles 1 and 2
  logic [GROUPS*8-1:0][8:0] slot_score;
  logic [GROUPS*8-1:0] slot_free;
  logic [GROUPS*8-1:0][5:0] slot_hops;
  logic [GROUPS*8-1:0] slot_write;
  logic [GROUPS*8-1:0] slot_selected;
  logic [GROUPS-1:0] target_group;
  logic [7:0] target_member;
  logic target_load;

  for (genvar i = 0; i < GROUPS * 8; i++) begin : g_slot
    assign slot_selected[i] = target_group[i / 8] & target_member[i % 8];
    assign slot_write[i] = stage_valid[5] & slot_selected[i];

    if (i < SLOT_COUNT) begin : g_present
      track_slot u_slot (
        .clk(clk),
        .reset(reset),
        .test_enable(test_enable),
        .start(start),
        .age_tick(age_tick),
        .burst_start(broadcast_start[i / 8]),
        .burst_pri(broadcast_pri[i / 8]),
        .burst_width(broadcast_width[i / 8]),
        .burst_amp(broadcast_amp[i / 8]),
        .burst_last(broadcast_last[i / 8]),
        .tolerance_time(tolerance_time),
        .tolerance_pri(tolerance_pri),
        .tolerance_width(tolerance_width),
        .tolerance_amp(tolerance_amp),
        .stale_age(stale_age),
        .write(slot_write[i]),
        .load(target_load),
        .score(slot_score[i]),
        .free(slot_free[i]),
        .hops(slot_hops[i])
      );
    end else begin : g_absent
      assign slot_score[i] = NO_MATCH;
      assign slot_free[i] = 1'b0;
      assign slot_hops[i] = 6'd0;
    end
  end

  // Cycle 3: best of each group and its lowest free slot
  logic [GROUPS-1:0][8:0] group_score;
  logic [GROUPS-1:0][7:0] group_member;
  logic [GROUPS-1:0][7:0] group_free_member;
  logic [GROUPS-1:0] group_has_free;
  logic [GROUPS-1:0] group_matched;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0][8:0] member_score;
    logic [7:0] member_winner;
    logic [8:0] member_best;
    logic [7:0] member_free;

    assign member_score = slot_score[g * 8 +: 8];
    assign member_free = slot_free[g * 8 +: 8];

    track_best #(
      .COUNT(8)
    ) u_best (
      .scores(member_score),
      .winner(member_winner),
      .best(member_best)
    );

    always_ff @(posedge clk) begin
      group_score[g] <= member_best;
      group_member[g] <= member_winner;
      group_free_member[g] <= member_free & (~member_free + 8'd1);
      group_has_free[g] <= |member_free;
      group_matched[g] <= member_best != NO_MATCH;
    end
  end

  // Cycle 4: best group, or the lowest group with a free slot
  logic [GROUPS-1:0] group_winner;
  logic [8:0] overall_best;
  logic matched;
  logic [GROUPS-1:0] free_group;
  logic any_free;
  logic [7:0] winner_member;
  logic [7:0] free_member;
  logic target_drop;

  track_best #(
    .COUNT(GROUPS)
  ) u_group_best (
    .scores(group_score),
    .winner(group_winner),
    .best(overall_best)
  );

  assign matched = |group_matched;
  assign free_group = group_has_free & (~group_has_free + 1'b1);
  assign any_free = |group_has_free;

  always_comb begin
    winner_member = '0;
    free_member = '0;
    for (int g = 0; g < GROUPS; g++) begin
      winner_member = winner_member | (group_member[g] & {8{group_winner[g]}});
      free_member = free_member | (group_free_member[g] & {8{free_group[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      target_group <= matched ? group_winner : free_group;
      target_member <= matched ? winner_member : free_member;
      target_load <= ~matched;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      target_drop <= 1'b0;
    end else begin
      target_drop <= stage_valid[4] & ~matched & ~any_free;
    end
  end

  // Cycle 6: hop count of the slot just written
  logic hop_stage;
  logic hop_written;
  logic [9:0] hop_stage_bin;
  logic [GROUPS-1:0][5:0] group_hops;
  logic [5:0] written_hops;

  always_ff @(posedge clk) begin
    if (reset | start) begin
      hop_stage <= 1'b0;
    end else begin
      hop_stage <= stage_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      hop_written <= ~target_drop;
      hop_stage_bin <= burst_bin;
    end
  end

  always_comb begin
    written_hops = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_hops[g] = '0;
      for (int m = 0; m < 8; m++) begin
        group_hops[g] = group_hops[g] | (slot_hops[g * 8 + m] & {6{target_member[m]}});
      end
      written_hops = written_hops | (group_hops[g] & {6{target_group[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      hop_valid <= 1'b0;
    end else begin
      hop_valid <= hop_stage & hop_written & (written_hops >= min_hops);
    end
  end

  always_ff @(posedge clk) begin
    if (hop_stage) begin
      hop_bin <= hop_stage_bin;
    end
  end

  // Counters
  logic drop_event;
  logic hop_counter_clock;
  logic drop_counter_clock;

  assign drop_event = stage_valid[5] & target_drop;

  clock_gate u_hop_counter_gate (
    .clk(clk),
    .enable(hop_valid | start),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(hop_counter_clock)
  );

  clock_gate u_drop_counter_gate (
    .clk(clk),
    .enable(drop_event | start),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(drop_counter_clock)
  );

  always_ff @(posedge hop_counter_clock) begin
    if (reset | start) begin
      hop_total <= '0;
    end else begin
      hop_total <= hop_total + 32'd1;
    end
  end

  always_ff @(posedge drop_counter_clock) begin
    if (reset | start) begin
      dropped_bursts <= '0;
    end else begin
      dropped_bursts <= dropped_bursts + 32'd1;
    end
  end

`ifndef SYNTHESIS
  // Checks count only once the reset has acted, since a random start state
  // means nothing before it
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!entry_take || entry_valid)
        else $error("entry taken while the log shows none");
      assert (!stage_valid[5] || target_drop || $onehot(slot_write))
        else $error("slot update is not one-hot");
      assert (!stage_valid[4] || matched == (overall_best != NO_MATCH))
        else $error("group match flags disagree with the best score");
    end
  end
`endif

endmodule
