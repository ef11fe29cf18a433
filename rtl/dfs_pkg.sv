package dfs_pkg;

  // Sizing
  parameter int SLOTS = 31;

  // Frame and bin geometry
  parameter int FRAME_LENGTH = 2048;
  parameter int BINS = 1024;

  // Number formats
  parameter int SAMPLE_WIDTH = 12;
  parameter int FILTER_WIDTH = 15;
  parameter int BIN_WIDTH = 26;
  parameter int POWER_WIDTH = 32;
  parameter int FLOOR_WIDTH = POWER_WIDTH + 4;
  parameter int TIME_WIDTH = 14;

  // Register map
  parameter logic [15:0] ADDRESS_ID = 16'h0000;
  parameter logic [15:0] ADDRESS_CONTROL = 16'h0001;
  parameter logic [15:0] ADDRESS_STATUS = 16'h0002;
  parameter logic [15:0] ADDRESS_DETECT = 16'h0003;
  parameter logic [15:0] ADDRESS_BURST = 16'h0004;
  parameter logic [15:0] ADDRESS_MATCH = 16'h0005;
  parameter logic [15:0] ADDRESS_CONFIRM = 16'h0006;
  parameter logic [15:0] ADDRESS_CHANNEL = 16'h0007;
  parameter logic [15:0] ADDRESS_CONFIRM_THRESHOLD = 16'h0008;
  parameter logic [15:0] ADDRESS_SLOTS = 16'h0009;
  parameter logic [15:0] ADDRESS_CHANNEL_2 = 16'h000A;
  parameter logic [15:0] ADDRESS_FRAME = 16'h0010;
  parameter logic [15:0] ADDRESS_GAP_COUNT = 16'h0011;
  parameter logic [15:0] ADDRESS_LOG_POINTERS = 16'h0012;
  parameter logic [15:0] ADDRESS_LOG_OVERFLOWS = 16'h0013;
  parameter logic [15:0] ADDRESS_HOPS = 16'h0014;
  parameter logic [15:0] ADDRESS_DROPPED_BURSTS = 16'h0015;
  parameter logic [15:0] ADDRESS_CONFIRM_COUNT = 16'h0016;
  parameter logic [15:0] ADDRESS_CONFIRMATIONS = 16'h0017;
  parameter logic [15:0] ADDRESS_PERF_CAPTURE = 16'h0018;
  parameter logic [15:0] ADDRESS_PERF_BUSY = 16'h0019;
  parameter logic [15:0] ADDRESS_PERF_TAKEN = 16'h001A;
  parameter logic [15:0] ADDRESS_CONFIRM_COUNT_2 = 16'h001B;

  parameter logic [31:0] BLOCK_ID = 32'h0DF5_0004;

  // Reset values of the settings
  parameter logic [31:0] RESET_DETECT = 32'h0210_F4A0;
  parameter logic [31:0] RESET_BURST = 32'h0000_3190;
  parameter logic [31:0] RESET_MATCH = 32'h1042_0408;
  parameter logic [31:0] RESET_CONFIRM = 32'h0003_02C0;
  parameter logic [31:0] RESET_CHANNEL = 32'h03FF_0000;
  parameter logic [31:0] RESET_CHANNEL_2 = 32'h0000_03FF;
  parameter logic [31:0] RESET_CONFIRM_THRESHOLD = 32'h0000_0014;

  // Settings, as the registers hold them
  typedef struct packed {
    logic [7:0] holdoff_frames;
    logic [7:0] train_frames;
    logic [3:0] max_pulse_width;
    logic [3:0] alpha;
    logic [7:0] threshold;
    logic [4:0] min_pulses;
    logic [11:0] close_frames;
    logic [7:0] stale_age;
    logic [3:0] tol_amp;
    logic [3:0] tol_width;
    logic [7:0] tol_pri;
    logic [7:0] tol_time;
    logic [5:0] min_hops;
    logic [15:0] epoch_frames;
    logic [9:0] channel_high;
    logic [9:0] channel_low;
    logic [9:0] channel_high_2;
    logic [9:0] channel_low_2;
    logic [16:0] confirm_threshold;
  } settings_t;

  // Burst report fields
  typedef struct packed {
    logic [4:0] amp;
    logic [3:0] width;
    logic [4:0] count;
    logic [11:0] pri;
    logic [13:0] last;
    logic [13:0] start;
    logic [9:0] bin;
  } report_t;

endpackage
