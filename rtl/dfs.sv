// DFS radar detector. Samples enter on the west edge, pass through the
// channelizer, pulse detector, burst log, track matcher and window confirmer,
// and leave as burst reports and confirmation events on the east edge. The
// register port on the south edge runs on its own clock.
module dfs
  import dfs_pkg::*;
(
  // West: sample stream
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic s_axis_tuser,
  input  logic s_axis_tvalid,

  // East: reports and events
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic radar_confirmed,

  // South: register port
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // South: scan access
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic core_reset;
  logic port_reset;
  logic bridge_reset_core;
  logic bridge_reset_port;
  logic both_resets_n;

  assign both_resets_n = rst_n & reg_rst_n;

  reset_synchronizer u_core_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  reset_synchronizer u_port_reset (
    .clk(reg_clk),
    .reset_n_in(reg_rst_n),
    .test_mode(test_mode),
    .reset(port_reset)
  );

  reset_synchronizer u_bridge_reset_core (
    .clk(clk),
    .reset_n_in(both_resets_n),
    .test_mode(test_mode),
    .reset(bridge_reset_core)
  );

  reset_synchronizer u_bridge_reset_port (
    .clk(reg_clk),
    .reset_n_in(both_resets_n),
    .test_mode(test_mode),
    .reset(bridge_reset_port)
  );

  // Register port and crossing
  logic port_ack;
  logic [31:0] port_rdata;

  assign reg_ack = port_ack & !test_mode;
  assign reg_rdata = port_rdata & {32{!test_mode}};

  logic port_request_valid;
  logic port_request_write;
  logic [15:0] port_request_address;
  logic [31:0] port_request_wdata;
  logic port_request_taken;
  logic port_response_valid;
  logic [31:0] port_response_rdata;

  register_port u_register_port (
    .reg_clk(reg_clk),
    .reset(port_reset),
    .bridge_reset(bridge_reset_port),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(port_ack),
    .reg_rdata(port_rdata),
    .request_valid(port_request_valid),
    .request_write(port_request_write),
    .request_address(port_request_address),
    .request_wdata(port_request_wdata),
    .request_taken(port_request_taken),
    .response_valid(port_response_valid),
    .response_rdata(port_response_rdata)
  );

  logic access_valid;
  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;

  register_bridge u_register_bridge (
    .reg_clk(reg_clk),
    .bridge_reset_port(bridge_reset_port),
    .request_valid(port_request_valid),
    .request_write(port_request_write),
    .request_address(port_request_address),
    .request_wdata(port_request_wdata),
    .request_taken(port_request_taken),
    .response_valid(port_response_valid),
    .response_rdata(port_response_rdata),
    .clk(clk),
    .core_reset(core_reset),
    .bridge_reset_core(bridge_reset_core),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // Configuration and status
  settings_t settings;
  logic run;
  logic start;
  logic [15:0] frame_index;
  logic frame_tick;
  logic [31:0] gap_count;
  logic state_sweep_busy;
  logic history_sweep_busy;
  logic [10:0] log_write_pointer;
  logic [10:0] log_read_pointer;
  logic [31:0] log_overflows;
  logic log_overflow_event;
  logic [31:0] log_busy_cycles;
  logic [31:0] bursts_taken;
  logic [31:0] hop_total;
  logic [31:0] dropped_bursts;
  logic [16:0] confirm_count;
  logic [16:0] confirm_count_2;
  logic [31:0] confirmations;
  logic confirm_event;
  logic confirm_event_2;

  // Memory windows
  logic coef_window_req;
  logic coef_window_write;
  logic [9:0] coef_window_address;
  logic [63:0] coef_window_wdata;
  logic coef_window_ack;
  logic [63:0] coef_window_rdata;
  logic twiddle_window_req;
  logic twiddle_window_write;
  logic [8:0] twiddle_window_address;
  logic [63:0] twiddle_window_wdata;
  logic twiddle_window_ack;
  logic [63:0] twiddle_window_rdata;
  logic state_window_req;
  logic [9:0] state_window_bin;
  logic state_window_ack;
  logic [127:0] state_window_rdata;
  logic log_window_req;
  logic [9:0] log_window_entry;
  logic log_window_ack;
  logic [63:0] log_window_rdata;
  logic history_window_req;
  logic [9:0] history_window_bin;
  logic history_window_ack;
  logic [63:0] history_window_rdata;

  control_registers #(
    .SLOT_COUNT(SLOTS)
  ) u_control_registers (
    .clk(clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .settings(settings),
    .run(run),
    .start(start),
    .frame_index(frame_index),
    .gap_count(gap_count),
    .sweep_busy(state_sweep_busy | history_sweep_busy),
    .log_write_pointer(log_write_pointer),
    .log_read_pointer(log_read_pointer),
    .log_overflows(log_overflows),
    .log_overflow_event(log_overflow_event),
    .log_busy_cycles(log_busy_cycles),
    .bursts_taken(bursts_taken),
    .hop_total(hop_total),
    .dropped_bursts(dropped_bursts),
    .confirm_count(confirm_count),
    .confirm_count_2(confirm_count_2),
    .confirmations(confirmations),
    .confirm_event(confirm_event),
    .confirm_event_2(confirm_event_2),
    .coef_window_req(coef_window_req),
    .coef_window_write(coef_window_write),
    .coef_window_address(coef_window_address),
    .coef_window_wdata(coef_window_wdata),
    .coef_window_ack(coef_window_ack),
    .coef_window_rdata(coef_window_rdata),
    .twiddle_window_req(twiddle_window_req),
    .twiddle_window_write(twiddle_window_write),
    .twiddle_window_address(twiddle_window_address),
    .twiddle_window_wdata(twiddle_window_wdata),
    .twiddle_window_ack(twiddle_window_ack),
    .twiddle_window_rdata(twiddle_window_rdata),
    .state_window_req(state_window_req),
    .state_window_bin(state_window_bin),
    .state_window_ack(state_window_ack),
    .state_window_rdata(state_window_rdata),
    .log_window_req(log_window_req),
    .log_window_entry(log_window_entry),
    .log_window_ack(log_window_ack),
    .log_window_rdata(log_window_rdata),
    .history_window_req(history_window_req),
    .history_window_bin(history_window_bin),
    .history_window_ack(history_window_ack),
    .history_window_rdata(history_window_rdata)
  );

  // Channelizer
  logic bin_valid;
  logic [9:0] bin_position;
  logic [15:0] bin_frame;
  logic bin_window_flagged;
  logic signed [BIN_WIDTH-1:0] bin_re;
  logic signed [BIN_WIDTH-1:0] bin_im;

  channelizer u_channelizer (
    .clk(clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .run(run),
    .start(start),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .frame_tick(frame_tick),
    .frame_index(frame_index),
    .gap_count(gap_count),
    .bin_valid(bin_valid),
    .bin_position(bin_position),
    .bin_frame(bin_frame),
    .bin_window_flagged(bin_window_flagged),
    .bin_re(bin_re),
    .bin_im(bin_im),
    .coef_window_req(coef_window_req),
    .coef_window_write(coef_window_write),
    .coef_window_address(coef_window_address),
    .coef_window_wdata(coef_window_wdata),
    .coef_window_ack(coef_window_ack),
    .coef_window_rdata(coef_window_rdata),
    .twiddle_window_req(twiddle_window_req),
    .twiddle_window_write(twiddle_window_write),
    .twiddle_window_address(twiddle_window_address),
    .twiddle_window_wdata(twiddle_window_wdata),
    .twiddle_window_ack(twiddle_window_ack),
    .twiddle_window_rdata(twiddle_window_rdata)
  );

  // Pulse detector with the burst correlator
  logic burst_valid;
  logic [63:0] burst_report;

  pulse_detector u_pulse_detector (
    .clk(clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .start(start),
    .sweep_busy(state_sweep_busy),
    .settings(settings),
    .bin_valid(bin_valid),
    .bin_position(bin_position),
    .bin_frame(bin_frame),
    .bin_window_flagged(bin_window_flagged),
    .bin_re(bin_re),
    .bin_im(bin_im),
    .burst_valid(burst_valid),
    .burst_report(burst_report),
    .state_window_req(state_window_req),
    .state_window_bin(state_window_bin),
    .state_window_ack(state_window_ack),
    .state_window_rdata(state_window_rdata)
  );

  // Burst log
  logic entry_valid;
  logic [63:0] entry;
  logic entry_take;

  burst_log u_burst_log (
    .clk(clk),
    .reset(core_reset),
    .start(start),
    .burst_valid(burst_valid),
    .burst_report(burst_report),
    .entry_valid(entry_valid),
    .entry(entry),
    .entry_take(entry_take),
    .write_pointer(log_write_pointer),
    .read_pointer(log_read_pointer),
    .overflows(log_overflows),
    .overflow_event(log_overflow_event),
    .busy_cycles(log_busy_cycles),
    .entries_taken(bursts_taken),
    .log_window_req(log_window_req),
    .log_window_entry(log_window_entry),
    .log_window_ack(log_window_ack),
    .log_window_rdata(log_window_rdata)
  );

  // Track matcher
  logic hop_valid;
  logic [9:0] hop_bin;

  track_matcher #(
    .SLOT_COUNT(SLOTS)
  ) u_track_matcher (
    .clk(clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .start(start),
    .run(run),
    .settings(settings),
    .frame_tick(frame_tick),
    .frame_index(frame_index),
    .entry_valid(entry_valid),
    .entry(entry),
    .entry_take(entry_take),
    .hop_valid(hop_valid),
    .hop_bin(hop_bin),
    .hop_total(hop_total),
    .dropped_bursts(dropped_bursts)
  );

  // Window confirmer
  window_confirmer u_window_confirmer (
    .clk(clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .start(start),
    .sweep_busy(history_sweep_busy),
    .settings(settings),
    .frame_tick(frame_tick),
    .frame_index(frame_index),
    .hop_valid(hop_valid),
    .hop_bin(hop_bin),
    .confirm_event(confirm_event),
    .confirm_event_2(confirm_event_2),
    .count(confirm_count),
    .count_2(confirm_count_2),
    .confirmations(confirmations),
    .history_window_req(history_window_req),
    .history_window_bin(history_window_bin),
    .history_window_ack(history_window_ack),
    .history_window_rdata(history_window_rdata)
  );

  // East output pipeline
  logic [63:0] report_tdata;
  logic report_tvalid;
  logic report_confirmed;

  output_pipeline u_output_pipeline (
    .clk(clk),
    .reset(core_reset),
    .burst_valid(burst_valid),
    .burst_report(burst_report),
    .confirm_event(confirm_event | confirm_event_2),
    .m_axis_tdata(report_tdata),
    .m_axis_tvalid(report_tvalid),
    .radar_confirmed(report_confirmed)
  );

  // Functional outputs are held low in test mode, so that scan shift does
  // not toggle the chip's report and register buses.
  assign m_axis_tdata = report_tdata & {64{!test_mode}};
  assign m_axis_tvalid = report_tvalid & !test_mode;
  assign radar_confirmed = report_confirmed & !test_mode;

  // Scan outputs stay low until the chains are stitched
  assign scan_out = '0;

endmodule
