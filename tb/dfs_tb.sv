// Self-checking top-level testbench of the DFS radar detector
module dfs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dfs_pkg::*;

  localparam int REPORT_DELAY = 94;
  localparam real RESET_NS = 32.0;
  localparam int ACCESS_TIMEOUT = 20000;

  // Revision 4, with the second channel and the counts held at 0
  localparam logic [31:0] EXPECTED_ID = 32'h0DF5_0004;
  localparam logic [15:0] ADDRESS_CHANNEL_2 = 16'h000A;
  localparam logic [15:0] ADDRESS_CONFIRM_COUNT_2 = 16'h001B;
  localparam logic [31:0] RESET_CHANNEL_2 = 32'h0000_03FF;

  localparam logic [15:0] COEFFICIENT_WINDOW = 16'h1000;
  localparam logic [15:0] TWIDDLE_WINDOW = 16'h1800;
  localparam logic [15:0] STATE_WINDOW = 16'h2000;
  localparam logic [15:0] LOG_WINDOW = 16'h4000;
  localparam logic [15:0] HISTORY_WINDOW = 16'h5000;

  localparam logic [31:0] STATUS_CONFIRMED = 32'h1;
  localparam logic [31:0] STATUS_CONFIG_ERROR = 32'h2;
  localparam logic [31:0] STATUS_SWEEP_BUSY = 32'h4;
  localparam logic [31:0] STATUS_LOG_OVERFLOWED = 32'h8;
  localparam logic [31:0] STATUS_CONFIRMED_2 = 32'h10;
  localparam logic [31:0] STATUS_STICKY = 32'h1B;
  localparam logic [31:0] STICKY_BITS [4] = '{STATUS_CONFIRMED, STATUS_CONFIG_ERROR,
                                              STATUS_LOG_OVERFLOWED, STATUS_CONFIRMED_2};

  // Settings registers
  localparam int SETTING_COUNT = 7;
  localparam logic [15:0] SETTING_ADDRESS [SETTING_COUNT] = '{
    ADDRESS_DETECT, ADDRESS_BURST, ADDRESS_MATCH, ADDRESS_CONFIRM, ADDRESS_CHANNEL,
    ADDRESS_CONFIRM_THRESHOLD, ADDRESS_CHANNEL_2
  };
  localparam logic [31:0] SETTING_RESET [SETTING_COUNT] = '{
    RESET_DETECT, RESET_BURST, RESET_MATCH, RESET_CONFIRM, RESET_CHANNEL,
    RESET_CONFIRM_THRESHOLD, RESET_CHANNEL_2
  };
  localparam logic [31:0] SETTING_MASK [SETTING_COUNT] = '{
    32'hFFFF_FFFF, 32'h0001_FFFF, 32'hFFFF_FFFF, 32'h003F_FFFF, 32'h03FF_03FF, 32'h0001_FFFF,
    32'h03FF_03FF
  };

  // Read-only registers and their reset values
  localparam int READ_ONLY_COUNT = 13;
  localparam logic [15:0] READ_ONLY_ADDRESS [READ_ONLY_COUNT] = '{
    ADDRESS_ID, ADDRESS_SLOTS, ADDRESS_FRAME, ADDRESS_GAP_COUNT, ADDRESS_LOG_POINTERS,
    ADDRESS_LOG_OVERFLOWS, ADDRESS_HOPS, ADDRESS_DROPPED_BURSTS, ADDRESS_CONFIRM_COUNT,
    ADDRESS_CONFIRMATIONS, ADDRESS_PERF_BUSY, ADDRESS_PERF_TAKEN, ADDRESS_CONFIRM_COUNT_2
  };
  localparam logic [31:0] READ_ONLY_RESET [READ_ONLY_COUNT] = '{
    EXPECTED_ID, 32'(SLOTS), 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0
  };

  // Reset kinds of the reset runs
  localparam int RESET_CORE = 0;
  localparam int RESET_PORT = 1;
  localparam int RESET_BOTH = 2;

  // Variables read by the clock processes carry initial values, so that a
  // random start (+verilator+rand+reset) cannot wake a watch before reset.

  // Ports
  logic clk = 1'b0;
  logic rst_n;
  logic [15:0] s_axis_tdata;
  logic s_axis_tuser;
  logic s_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic radar_confirmed;
  logic reg_clk = 1'b0;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dfs dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .radar_confirmed(radar_confirmed),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_root;
  real clk_period_ns;
  real reg_period_ns;

  // Errors
  int error_count = 0;
  string context_text;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void error(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %s: %s%s", now_text(), context_text, message);
    end else if (error_count == 41) begin
      $display("ERROR at %s: further errors are only counted", now_text());
    end
  endfunction

  task automatic fatal(input string message);
    $display("ERROR at %s: %s", now_text(), message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_run();
    check_ack_balance();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks
  task automatic start_clocks();
    fork
      forever #(clk_period_ns / 2.0 * 1ns) clk = ~clk;
      begin
        #0.113ns;
        forever #(reg_period_ns / 2.0 * 1ns) reg_clk = ~reg_clk;
      end
    join_none
  endtask

  task automatic start_watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns * 1ns);
        fatal($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit_ns));
      end
    join_none
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_edge(input longint target);
    while (clk_edge < target) @(posedge clk);
  endtask

  task automatic wait_reg_clk(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // Sample stream and output watch, both on clk

  typedef enum int {
    STREAM_IDLE,
    STREAM_PRELUDE,
    STREAM_SAMPLES,
    STREAM_NOISE,
    STREAM_GAUSSIAN
  } stream_mode_t;

  typedef struct {
    int frame;
    int position;
    logic [63:0] bits;
  } expected_report_t;

  longint clk_edge = 0;
  longint watch_edge;
  stream_mode_t stream_mode = STREAM_IDLE;
  logic [17:0] prelude_words[$];
  logic [17:0] sample_words[$];
  int stream_line;
  bit prelude_done;
  bit samples_started;
  longint first_sample_edge;
  int noise_gap_cycles;

  // Gaussian stream: fresh noise on every sample, and tones in chosen frames
  typedef struct {
    int frame;
    int bin;
  } tone_t;

  real gaussian_rms;
  real tone_amplitude;
  tone_t planned_tones[$];
  int frame_tones[$];

  bit outputs_watched = 1'b0;
  bit outputs_quiet;
  bit case_running;
  bit previous_tvalid;
  bit previous_confirmed;
  expected_report_t expected_reports[$];
  logic [63:0] seen_reports[$];
  bit seen_bins[BINS];
  int confirmations_seen;
  int reports_matched;
  int reports_total;
  longint latency_min;
  longint latency_max;
  real bin_interval_max;
  longint previous_report_edge;
  longint previous_report_bin;
  bit reports_recorded;
  longint report_cycles[$];
  longint confirmation_cycles[$];

  task automatic drive_word(input logic [17:0] word);
    s_axis_tvalid <= word[17];
    s_axis_tuser <= word[16];
    s_axis_tdata <= word[15:0];
  endtask

  function automatic logic [17:0] noise_word();
    logic [11:0] sample;
    sample = 12'($urandom);
    return {1'b1, 1'b0, {4{sample[11]}}, sample};
  endfunction

  task automatic drive_stream();
    int line;
    case (stream_mode)
      STREAM_IDLE: begin
        drive_word(18'h0);
      end
      STREAM_PRELUDE: begin
        if (stream_line < prelude_words.size()) begin
          drive_word(prelude_words[stream_line]);
          stream_line++;
        end else begin
          drive_word(18'h0);
          prelude_done = 1'b1;
        end
      end
      STREAM_SAMPLES: begin
        if (stream_line == 0) begin
          first_sample_edge = clk_edge + 1;
          samples_started = 1'b1;
        end
        line = stream_line;
        if (line >= sample_words.size()) begin
          int replay = (sample_words.size() < FRAME_LENGTH) ? sample_words.size() : FRAME_LENGTH;
          line = sample_words.size() - replay + ((line - sample_words.size()) % replay);
        end
        drive_word(sample_words[line]);
        stream_line++;
      end
      STREAM_NOISE: begin
        if (noise_gap_cycles > 0) begin
          drive_word(18'h0);
          noise_gap_cycles--;
        end else begin
          drive_word(noise_word());
        end
      end
      STREAM_GAUSSIAN: begin
        if (stream_line == 0) begin
          first_sample_edge = clk_edge + 1;
          samples_started = 1'b1;
        end
        drive_word(gaussian_word(stream_line));
        stream_line++;
      end
      default: drive_word(18'h0);
    endcase
  endtask

  function automatic longint due_edge(input expected_report_t report);
    return first_sample_edge + longint'(report.frame) * FRAME_LENGTH + FRAME_LENGTH - 1
           + REPORT_DELAY + 2 * report.position;
  endfunction

  // The Gaussian stream has no end
  function automatic longint samples_end_edge();
    if (stream_mode == STREAM_GAUSSIAN) return 64'sh7FFF_FFFF_FFFF_FFFF;
    return first_sample_edge + longint'(sample_words.size());
  endfunction

  function automatic void check_report();
    expected_report_t expected;
    longint last_sample_edge;
    longint due;
    longint latency;
    longint bin_index;
    reports_total++;
    if (outputs_quiet) begin
      error($sformatf("report %h before run was set", m_axis_tdata));
      return;
    end
    if (previous_tvalid) begin
      error("m_axis_tvalid high at two edges in a row");
    end
    if (!case_running) begin
      return;
    end
    if (!samples_started) begin
      error($sformatf("report %h before the first sample", m_axis_tdata));
      return;
    end
    if (watch_edge >= samples_end_edge()) begin
      error($sformatf("report %h during the replay, edge %0d after the last sample",
                      m_axis_tdata, watch_edge - samples_end_edge() + 1));
      return;
    end
    seen_reports.push_back(m_axis_tdata);
    seen_bins[m_axis_tdata[9:0]] = 1'b1;

    // Synthesized runs keep every report and its cycle for the back-end model
    if (reports_recorded) begin
      report_cycles.push_back(watch_edge - first_sample_edge);
      return;
    end

    // Expected reports already due and not this one are missing; a report
    // with the head's bits is that report, on time or not
    while (expected_reports.size() > 0 && due_edge(expected_reports[0]) < watch_edge
           && expected_reports[0].bits !== m_axis_tdata) begin
      expected = expected_reports.pop_front();
      error($sformatf("missing report %h of frame %0d position %0d, due at sample edge %0d",
                      expected.bits, expected.frame, expected.position,
                      due_edge(expected) - first_sample_edge));
    end
    if (expected_reports.size() == 0) begin
      error($sformatf("extra report %h at sample edge %0d", m_axis_tdata,
                      watch_edge - first_sample_edge));
      return;
    end
    expected = expected_reports[0];
    due = due_edge(expected);
    if (expected.bits !== m_axis_tdata && due != watch_edge) begin
      error($sformatf("extra report %h at sample edge %0d; next due is %h at %0d", m_axis_tdata,
                      watch_edge - first_sample_edge, expected.bits, due - first_sample_edge));
      return;
    end
    void'(expected_reports.pop_front());
    last_sample_edge = first_sample_edge + longint'(expected.frame) * FRAME_LENGTH + FRAME_LENGTH - 1;
    if (m_axis_tdata !== expected.bits) begin
      error($sformatf("report of frame %0d position %0d: got %h, expected %h", expected.frame,
                      expected.position, m_axis_tdata, expected.bits));
    end
    if (watch_edge != due) begin
      error($sformatf("report %h of frame %0d position %0d at sample edge %0d, due at %0d",
                      expected.bits, expected.frame, expected.position,
                      watch_edge - first_sample_edge, due - first_sample_edge));
    end
    latency = watch_edge - last_sample_edge - 2 * expected.position + 2 * (BINS - 1);
    reports_matched++;
    if (reports_matched == 1 || latency < latency_min) latency_min = latency;
    if (reports_matched == 1 || latency > latency_max) latency_max = latency;
    bin_index = longint'(expected.frame) * BINS + expected.position;
    if (reports_matched > 1 && bin_index > previous_report_bin) begin
      real interval;
      interval = real'(watch_edge - previous_report_edge) / real'(bin_index - previous_report_bin);
      if (interval > bin_interval_max) bin_interval_max = interval;
    end
    previous_report_edge = watch_edge;
    previous_report_bin = bin_index;
  endfunction

  function automatic void check_confirmation();
    if (outputs_quiet) begin
      error("radar_confirmed before run was set");
      return;
    end
    if (previous_confirmed) begin
      error("radar_confirmed high at two edges in a row");
    end
    if (!case_running) begin
      return;
    end
    if (!samples_started || watch_edge < first_sample_edge) begin
      error("radar_confirmed before the first sample");
    end else if (watch_edge >= samples_end_edge()) begin
      error("radar_confirmed during the replay");
    end else begin
      confirmations_seen++;
      confirmation_cycles.push_back(watch_edge - first_sample_edge);
    end
  endfunction

  // Outputs are watched and inputs driven at the falling edge, clear of
  // the rising edge and of any clock gate or buffer behind it. What is seen
  // here is what the next rising edge takes, and what is driven here is
  // taken by that edge.
  always @(posedge clk) begin
    clk_edge = clk_edge + 1;
  end

  always @(negedge clk) begin
    watch_edge = clk_edge + 1;
    if (outputs_watched) begin
      if (m_axis_tvalid) check_report();
      if (radar_confirmed) check_confirmation();
      previous_tvalid = m_axis_tvalid;
      previous_confirmed = radar_confirmed;
    end
    drive_stream();
  end

  // Register port: driver and watch, on reg_clk

  longint reg_edge = 0;
  bit port_watched = 1'b0;
  bit previous_ack;
  int acks_seen;
  int acks_taken;
  int acks_dropped;
  int access_count;
  bit trace_accesses;
  bit resets_low;
  bit reset_seen;
  longint reset_fall_edge;
  longint reset_rise_edge;

  // A domain is in reset from 2 to 3 cycles after its pin falls until 4 to 5
  // cycles after it rises. The port's acknowledge flop can still show an
  // access that finished just before, so we allow its edges 1 to 4.
  function automatic bit in_reset_window();
    if (!reset_seen) return 1'b0;
    if (resets_low) return reg_edge > reset_fall_edge + 4;
    return reg_edge <= reset_rise_edge + 5;
  endfunction

  function automatic bit in_reset_grace();
    return reset_seen && reg_edge > reset_fall_edge && reg_edge <= reset_fall_edge + 4;
  endfunction

  always @(posedge reg_clk) begin
    reg_edge = reg_edge + 1;
    if (port_watched && reg_ack) begin
      acks_seen++;
      if (trace_accesses) $display("%s ack edge %0d", now_text(), reg_edge);
      if (previous_ack) begin
        error("reg_ack high at two edges in a row");
      end
      if (in_reset_window()) begin
        error($sformatf("reg_ack while a domain is in reset (edge %0d after the pin fell)",
                        reg_edge - reset_fall_edge));
      end else if (!reg_req) begin
        if (in_reset_grace()) begin
          acks_dropped++;
        end else begin
          error("reg_ack with no request");
        end
      end
    end
    previous_ack = port_watched && reg_ack;
  end

  // The requester sees reg_ack half a cycle before its edge, so wait for
  // that edge before comparing the counts.
  task automatic check_ack_balance();
    @(posedge reg_clk);
    @(negedge reg_clk);
    if (port_watched && acks_seen != acks_taken + acks_dropped) begin
      error($sformatf("%0d acknowledges seen for %0d accesses (%0d dropped by a reset)",
                      acks_seen, acks_taken, acks_dropped));
    end
  endtask

  // The requester works on the falling edge of reg_clk, because the
  // simulator may let a write made by a process woken at the rising edge
  // reach the design's flops at that same edge. The fields are held through
  // the rising edge that shows reg_ack and change at the falling edge after
  // it, where the next access, if any, takes over a still high reg_req.
  bit release_request = 1'b0;
  realtime release_time;

  // reg_clk edges from the one that took the last access to its acknowledge,
  // when the port was idle as it was raised
  int access_edges;

  always @(negedge reg_clk) begin
    if (release_request && $realtime > release_time) begin
      reg_req = 1'b0;
      release_request = 1'b0;
    end
  end

  function automatic void release_after_ack();
    release_request = 1'b1;
    release_time = $realtime;
  endfunction

  task automatic raise_request(input bit write, input logic [15:0] address,
                               input logic [31:0] data);
    release_request = 1'b0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'($urandom);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    raise_request(write, address, data);
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fatal($sformatf("%sno reg_ack for %s of %h after %0d reg_clk cycles", context_text,
                        write ? string'("write") : string'("read"), address, ACCESS_TIMEOUT));
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    access_edges = waited;
    release_after_ack();
    acks_taken++;
    access_count++;
    if (trace_accesses) begin
      $display("%s %s %h %h", now_text(), write ? "W" : "R", address, write ? data : rdata);
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      error($sformatf("%s: register %h reads %h, expected %h under mask %h",
                      what, address, data, expected, mask));
    end
  endtask

  // Four parts of a per-bin state word, lowest first
  task automatic read_state(input int bin, output logic [127:0] word);
    logic [31:0] part;
    for (int k = 0; k < 4; k++) begin
      reg_read(STATE_WINDOW + 16'(4 * bin + k), part);
      word[32 * k +: 32] = part;
    end
  endtask

  task automatic read_wide(input logic [15:0] base, input bit high_first,
                           output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    if (high_first) begin
      reg_read(base + 16'd1, high);
      reg_read(base, low);
    end else begin
      reg_read(base, low);
      reg_read(base + 16'd1, high);
    end
    word = {high, low};
  endtask

  task automatic write_wide(input logic [15:0] base, input logic [63:0] word);
    reg_write(base, word[31:0]);
    reg_write(base + 16'd1, word[63:32]);
  endtask

  // Resets

  task automatic pulse_resets(input bit core, input bit port, input real length_ns);
    reset_fall_edge = reg_edge;
    reset_seen = 1'b1;
    resets_low = 1'b1;
    if (core) rst_n = 1'b0;
    if (port) reg_rst_n = 1'b0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_rise_edge = reg_edge;
    resets_low = 1'b0;
    access_count = 0;
  endtask

  // Start of every run: inputs quiet, both resets held well past their
  // minimum, watches armed only once reset has acted.
  task automatic power_on_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_reg_clk(12);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_reg_clk(8);
    wait_clk(8);
    previous_tvalid = 1'b0;
    previous_confirmed = 1'b0;
    previous_ack = 1'b0;
    outputs_quiet = 1'b1;
    outputs_watched = 1'b1;
    port_watched = 1'b1;
    access_count = 0;
  endtask

  task automatic set_run(input bit run);
    reg_write(ADDRESS_CONTROL, {31'b0, run});
    if (run) outputs_quiet = 1'b0;
  endtask

  // Case files

  typedef string line_queue_t[$];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic line_queue_t read_lines(input string path);
    line_queue_t lines;
    string line;
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      error($sformatf("cannot open %s", path));
      return lines;
    end
    while ($fgets(line, handle) > 0) begin
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"
                                || line[line.len() - 1] == " ")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0) continue;
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      lines.push_back(line);
    end
    $fclose(handle);
    return lines;
  endfunction

  function automatic void read_stream_file(input string path, ref logic [17:0] words[$]);
    line_queue_t lines;
    logic [19:0] word;
    lines = read_lines(path);
    foreach (lines[i]) begin
      if ($sscanf(lines[i], "%h", word) != 1) begin
        error($sformatf("%s: cannot read line '%s'", path, lines[i]));
        continue;
      end
      words.push_back(word[17:0]);
    end
  endfunction

  function automatic void read_table(input string path, input int length,
                                     ref logic [63:0] words[$]);
    line_queue_t lines;
    logic [63:0] word;
    lines = read_lines(path);
    foreach (lines[i]) begin
      if ($sscanf(lines[i], "%h", word) != 1) begin
        error($sformatf("%s: cannot read line '%s'", path, lines[i]));
        continue;
      end
      words.push_back(word);
    end
    if (words.size() != length) begin
      error($sformatf("%s holds %0d words, expected %0d", path, words.size(), length));
    end
  endfunction

  logic [63:0] coefficient_table[$];
  logic [63:0] twiddle_table[$];

  task automatic load_coefficients(input string path);
    coefficient_table.delete();
    read_table(path, 1024, coefficient_table);
    foreach (coefficient_table[i]) write_wide(COEFFICIENT_WINDOW + 16'(2 * i), coefficient_table[i]);
  endtask

  // A case may bring its own coefficients in place of the common table
  task automatic load_tables(input string case_folder);
    string folder;
    folder = {case_root, "/tables"};
    if (case_folder != "" && file_exists({case_folder, "/coefficients.mem"})) begin
      load_coefficients({case_folder, "/coefficients.mem"});
    end else begin
      load_coefficients({folder, "/coefficients.mem"});
    end
    twiddle_table.delete();
    read_table({folder, "/twiddles.mem"}, 512, twiddle_table);
    foreach (twiddle_table[i]) write_wide(TWIDDLE_WINDOW + 16'(2 * i), twiddle_table[i]);
  endtask

  // A sample of the tables read back: first and last word of every memory
  task automatic check_tables();
    logic [63:0] word;
    int index;
    for (int memory = 0; memory < 6; memory++) begin
      for (int which = 0; which < 2; which++) begin
        index = (memory % 4) * 256 + which * 255;
        if (memory < 4) begin
          read_wide(COEFFICIENT_WINDOW + 16'(2 * index), which == 1, word);
          if (word !== coefficient_table[index]) begin
            error($sformatf("coefficient word %0d reads %h, loaded %h", index, word,
                            coefficient_table[index]));
          end
        end else begin
          index = (memory - 4) * 256 + which * 255;
          read_wide(TWIDDLE_WINDOW + 16'(2 * index), which == 1, word);
          if (word !== twiddle_table[index]) begin
            error($sformatf("twiddle word %0d reads %h, loaded %h", index, word,
                            twiddle_table[index]));
          end
        end
      end
    end
  endtask

  // Model cases

  line_queue_t config_lines;
  line_queue_t final_lines;
  longint perf_points[$];

  task automatic read_case(input string folder);
    line_queue_t lines;
    int frame;
    int position;
    logic [63:0] bits;
    logic [31:0] index;
    string kind;

    config_lines = read_lines({folder, "/config.mem"});
    if (file_exists({folder, "/prelude.mem"})) begin
      read_stream_file({folder, "/prelude.mem"}, prelude_words);
    end
    read_stream_file({folder, "/samples.mem"}, sample_words);
    if (sample_words.size() == 0) begin
      fatal($sformatf("%s/samples.mem holds no samples", folder));
    end
    if (sample_words[0][17] !== 1'b1) begin
      error("the first line of samples.mem has tvalid low");
    end

    lines = read_lines({folder, "/reports.mem"});
    foreach (lines[i]) begin
      if ($sscanf(lines[i], "%h %h %h", frame, position, bits) != 3) begin
        error($sformatf("reports.mem: cannot read line '%s'", lines[i]));
        continue;
      end
      if (longint'(frame) * FRAME_LENGTH + FRAME_LENGTH - 1 + REPORT_DELAY + 2 * position
          >= sample_words.size()) begin
        error($sformatf("reports.mem expects a report of frame %0d after samples.mem ends", frame));
      end
      if (expected_reports.size() > 0) begin
        expected_report_t previous;
        previous = expected_reports[expected_reports.size() - 1];
        if (longint'(frame) * FRAME_LENGTH + 2 * position
            <= longint'(previous.frame) * FRAME_LENGTH + 2 * previous.position) begin
          error($sformatf("reports.mem is out of order at line '%s'", lines[i]));
        end
      end
      expected_reports.push_back('{frame: frame, position: position, bits: bits});
    end

    if (file_exists({folder, "/perf.mem"})) begin
      lines = read_lines({folder, "/perf.mem"});
      foreach (lines[i]) begin
        if ($sscanf(lines[i], "%s %h", kind, index) != 2 || kind != "P") begin
          error($sformatf("perf.mem: cannot read line '%s'", lines[i]));
          continue;
        end
        perf_points.push_back(longint'(index));
      end
    end

    final_lines = read_lines({folder, "/final.mem"});
  endtask

  task automatic apply_config();
    string kind;
    logic [15:0] address;
    logic [31:0] data;
    foreach (config_lines[i]) begin
      if ($sscanf(config_lines[i], "%s %h %h", kind, address, data) != 3 || kind != "W") begin
        error($sformatf("config.mem: cannot read line '%s'", config_lines[i]));
        continue;
      end
      reg_write(address, data);
    end
  endtask

  task automatic perf_capture(output logic [31:0] busy, output logic [31:0] taken);
    reg_write(ADDRESS_PERF_CAPTURE, 32'h0);
    reg_read(ADDRESS_PERF_BUSY, busy);
    reg_read(ADDRESS_PERF_TAKEN, taken);
  endtask

  task automatic run_perf_points();
    logic [31:0] busy[$];
    logic [31:0] taken[$];
    logic [31:0] busy_now;
    logic [31:0] taken_now;
    foreach (perf_points[i]) begin
      wait_edge(first_sample_edge + perf_points[i]);
      perf_capture(busy_now, taken_now);
      busy.push_back(busy_now);
      taken.push_back(taken_now);
      $display("perf capture at sample %0d: busy %0d, taken %0d", perf_points[i], busy_now,
               taken_now);
    end
    if (perf_points.size() == 2) begin
      if (taken[1] == taken[0]) begin
        error("no burst taken between the two perf captures");
      end else begin
        $display("FIGURE burst_interval_cycles %0.2f",
                 real'(busy[1] - busy[0]) / real'(taken[1] - taken[0]));
      end
    end
  endtask

  task automatic run_final_checks();
    string kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int bin;
    logic [127:0] expected_state;
    logic [127:0] state;
    int count;
    foreach (final_lines[i]) begin
      kind = final_lines[i].substr(0, 0);
      if (kind == "R") begin
        if ($sscanf(final_lines[i], "R %h %h %h", address, data, mask) != 3) begin
          error($sformatf("final.mem: cannot read line '%s'", final_lines[i]));
          continue;
        end
        reg_check(address, data, mask, "final");
      end else if (kind == "C") begin
        if ($sscanf(final_lines[i], "C %h", count) != 1) begin
          error($sformatf("final.mem: cannot read line '%s'", final_lines[i]));
          continue;
        end
        if (count != confirmations_seen) begin
          error($sformatf("radar_confirmed pulsed %0d times, expected %0d", confirmations_seen,
                          count));
        end
      end else if (kind == "S") begin
        if ($sscanf(final_lines[i], "S %h %h", bin, expected_state) != 2) begin
          error($sformatf("final.mem: cannot read line '%s'", final_lines[i]));
          continue;
        end
        read_state(bin, state);
        if (state !== expected_state) begin
          error($sformatf("per-bin state of bin %0d reads %h, expected %h", bin, state,
                          expected_state));
        end
      end else begin
        error($sformatf("final.mem: unknown line '%s'", final_lines[i]));
      end
    end
  endtask

  // With CHANNEL_2 at its reset value the second count never moves
  task automatic check_second_channel_unused();
    reg_check(ADDRESS_CHANNEL_2, RESET_CHANNEL_2, '1, "CHANNEL_2 never written");
    reg_check(ADDRESS_CONFIRM_COUNT_2, 32'h0, '1, "CONFIRM_COUNT_2 with CHANNEL_2 at reset");
    reg_check(ADDRESS_STATUS, 32'h0, STATUS_CONFIRMED_2, "confirmed_2 with CHANNEL_2 at reset");
  endtask

  // Each sticky STATUS bit holds through a write of 0 and clears alone when
  // its own bit is written.
  task automatic check_status_clear();
    logic [31:0] status;
    logic [31:0] expected;
    reg_read(ADDRESS_STATUS, status);
    reg_write(ADDRESS_STATUS, 32'h0);
    reg_check(ADDRESS_STATUS, status, STATUS_STICKY, "STATUS after writing 0");
    expected = status & STATUS_STICKY;
    foreach (STICKY_BITS[i]) begin
      reg_write(ADDRESS_STATUS, STICKY_BITS[i]);
      expected = expected & ~STICKY_BITS[i];
      reg_check(ADDRESS_STATUS, expected, STATUS_STICKY | STATUS_SWEEP_BUSY,
                $sformatf("STATUS after writing %h", STICKY_BITS[i]));
    end
  endtask

  // The log pointers agree with the reports seen, the matcher has drained
  // the log, and the last entries read back as they left on m_axis.
  task automatic check_burst_log();
    logic [31:0] overflows;
    logic [31:0] pointers;
    logic [31:0] busy;
    logic [31:0] taken;
    logic [63:0] entry;
    int logged;
    int first;

    wait_edge(samples_end_edge() + 6000);
    reg_read(ADDRESS_LOG_OVERFLOWS, overflows);
    reg_read(ADDRESS_LOG_POINTERS, pointers);
    logged = seen_reports.size() - int'(overflows);
    if (pointers[10:0] != 11'(logged)) begin
      error($sformatf("log write pointer %0d after %0d reports and %0d overflows",
                      pointers[10:0], seen_reports.size(), overflows));
    end
    if (pointers[26:16] != pointers[10:0]) begin
      error($sformatf("log read pointer %0d has not reached the write pointer %0d",
                      pointers[26:16], pointers[10:0]));
    end
    perf_capture(busy, taken);
    if (taken[10:0] != pointers[26:16]) begin
      error($sformatf("PERF_TAKEN %0d disagrees with the log read pointer %0d", taken,
                      pointers[26:16]));
    end
    if (taken != 32'(logged)) begin
      error($sformatf("PERF_TAKEN %0d after %0d entries were logged and drained", taken, logged));
    end

    // A busy stretch of k entries lasts at most 5k + 1 cycles, since its
    // first take comes within 5 cycles and the rest 5 apart.
    if (busy < taken || busy > 6 * taken) begin
      error($sformatf("PERF_BUSY %0d is outside %0d to %0d for %0d entries taken", busy, taken,
                      6 * taken, taken));
    end
    if (overflows != 0) begin
      $display("note: %0d reports were not logged, so the log entries are not read back",
               overflows);
      return;
    end
    first = (seen_reports.size() > 64) ? seen_reports.size() - 64 : 0;
    for (int j = first; j < seen_reports.size(); j++) begin
      read_wide(LOG_WINDOW + 16'(2 * (j % 1024)), j % 2 == 1, entry);
      if (entry !== seen_reports[j]) begin
        error($sformatf("log entry %0d reads %h, report %0d was %h", j % 1024, entry, j,
                        seen_reports[j]));
      end
    end
  endtask

  // Only a reported bin can hop, so the words of every reported bin and of
  // every sixteenth other bin are read. The others must be clear, and the
  // set bits inside the channel add up to the confirmer's count.
  task automatic check_visit_history();
    logic [31:0] channel;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [63:0] word;
    int in_channel;
    reg_read(ADDRESS_CHANNEL, channel);
    reg_read(ADDRESS_CONFIRM_COUNT, count_before);
    in_channel = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (!seen_bins[bin] && bin % 16 != 5) continue;
      read_wide(HISTORY_WINDOW + 16'(2 * bin), bin % 2 == 1, word);
      if (word != 0 && !seen_bins[bin]) begin
        error($sformatf("visit history of bin %0d is %h but the bin was never reported", bin,
                        word));
      end
      if (bin >= channel[9:0] && bin <= channel[25:16]) in_channel += $countones(word);
    end
    reg_read(ADDRESS_CONFIRM_COUNT, count_after);
    if (count_after != count_before) begin
      error($sformatf("CONFIRM_COUNT moved from %0d to %0d during the replay", count_before,
                      count_after));
    end else if (in_channel != int'(count_after)) begin
      error($sformatf("%0d visit bits set inside the channel, CONFIRM_COUNT is %0d", in_channel,
                      count_after));
    end
  endtask

  // The case holds still for 16 frames of replay, and no longer
  task automatic check_replay_length();
    longint used;
    used = clk_edge - samples_end_edge();
    $display("checks after samples.mem took %0d cycles of replay", used);
    if (used > 16 * FRAME_LENGTH) begin
      error($sformatf("the checks ran %0d cycles into the replay, past the 16 frames a case covers",
                      used));
    end
  endtask

  // A settings write while running is refused; after run is cleared it is
  // taken, and setting run again clears the confirmer's count.
  task automatic change_channel();
    logic [31:0] channel;
    logic [31:0] changed;
    reg_read(ADDRESS_CHANNEL, channel);
    changed = (channel ^ 32'h0155_0155) & 32'h03FF_03FF;
    reg_write(ADDRESS_STATUS, STATUS_CONFIG_ERROR);
    reg_check(ADDRESS_STATUS, 32'h0, STATUS_CONFIG_ERROR, "config_error cleared");
    reg_write(ADDRESS_CHANNEL, changed);
    reg_check(ADDRESS_CHANNEL, channel, '1, "CHANNEL written while running");
    reg_check(ADDRESS_STATUS, STATUS_CONFIG_ERROR, STATUS_CONFIG_ERROR,
              "config_error after a CHANNEL write while running");
    set_run(1'b0);
    reg_check(ADDRESS_CONTROL, 32'h0, '1, "CONTROL after clearing run");
    reg_write(ADDRESS_CHANNEL, changed);
    reg_check(ADDRESS_CHANNEL, changed, '1, "CHANNEL written while stopped");
    set_run(1'b1);
    reg_check(ADDRESS_CONFIRM_COUNT, 32'h0, '1, "CONFIRM_COUNT after run is set again");
  endtask

  task automatic run_case(input string name);
    string folder;
    real limit_ns;
    folder = {case_root, "/", name};
    read_case(folder);
    if (error_count > 0) fatal($sformatf("case %s cannot be read", name));

    limit_ns = 6.0 * (real'(prelude_words.size() + sample_words.size()) + 40000.0) * clk_period_ns
               + 40.0 * (3072.0 + 2500.0) * reg_period_ns + 200000.0;
    start_watchdog(limit_ns);
    start_clocks();
    power_on_reset();

    load_tables(folder);
    check_tables();
    apply_config();

    if (prelude_words.size() > 0) begin
      stream_line = 0;
      stream_mode = STREAM_PRELUDE;
      while (!prelude_done) @(posedge clk);
    end
    stream_mode = STREAM_IDLE;

    set_run(1'b1);
    wait_clk(20);
    case_running = 1'b1;
    stream_line = 0;
    stream_mode = STREAM_SAMPLES;
    while (!samples_started) @(posedge clk);
    run_perf_points();
    wait_edge(samples_end_edge());
    $display("samples.mem played: %0d samples, %0d reports, %0d confirmations",
             sample_words.size(), seen_reports.size(), confirmations_seen);

    run_final_checks();
    if (expected_reports.size() > 0) begin
      error($sformatf("%0d expected reports never came, the first %h of frame %0d position %0d",
                      expected_reports.size(), expected_reports[0].bits,
                      expected_reports[0].frame, expected_reports[0].position));
    end
    check_second_channel_unused();
    check_status_clear();
    if (name == "confirmer") check_visit_history();
    check_burst_log();

    if (name == "workload") begin
      if (reports_matched < 2) begin
        error("fewer than two workload reports matched, so its figures are missing");
      end else begin
        $display("FIGURE bin_interval_cycles %0.2f", bin_interval_max);
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      end
      if (perf_points.size() != 2) begin
        error($sformatf("the workload has %0d perf captures, two are needed", perf_points.size()));
      end
    end
    check_replay_length();
    if (name == "confirmer") change_channel();
    finish_run();
  endtask

  // Registers

  function automatic logic [63:0] window_pattern(input int memory, input int word);
    return {16'hC0DE ^ 16'(memory * 4099), 16'(word * 613 + 7), 16'(memory * 256 + word),
            16'hA5A5 ^ 16'(word)};
  endfunction

  function automatic logic [15:0] window_address(input int memory, input int word);
    if (memory < 4) return COEFFICIENT_WINDOW + 16'(2 * (256 * memory + word));
    return TWIDDLE_WINDOW + 16'(2 * (256 * (memory - 4) + word));
  endfunction

  // Words whose addresses differ in one bit, so a lost or swapped address
  // bit shows as a wrong word.
  function automatic int probe_word(input int index);
    return (index == 0) ? 0 : (index == 9) ? 255 : (1 << (index - 1));
  endfunction

  function automatic logic [63:0] window_expected(input int memory, input int word,
                                                   input bit from_tables);
    if (!from_tables) return window_pattern(memory, word);
    if (memory < 4) return coefficient_table[256 * memory + word];
    return twiddle_table[256 * (memory - 4) + word];
  endfunction

  task automatic check_windows(input bit from_tables, input string what);
    logic [63:0] word;
    logic [63:0] expected;
    for (int memory = 0; memory < 6; memory++) begin
      for (int index = 0; index < 10; index++) begin
        read_wide(window_address(memory, probe_word(index)), index % 2 == 1, word);
        expected = window_expected(memory, probe_word(index), from_tables);
        if (word !== expected) begin
          error($sformatf("%s: window memory %0d word %0d reads %h, expected %h", what, memory,
                          probe_word(index), word, expected));
        end
      end
    end
  endtask

  task automatic check_settings(input logic [31:0] expected[SETTING_COUNT], input string what);
    foreach (SETTING_ADDRESS[i]) reg_check(SETTING_ADDRESS[i], expected[i], '1, what);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] expected[SETTING_COUNT];
    logic [31:0] frame_before;
    logic [31:0] frame_after;
    logic [31:0] gaps_before;
    logic [63:0] word;
    logic [127:0] state;
    logic [127:0] state_again;
    logic [15:0] unmapped[$];
    int changed_bins;
    bit back_to_back;

    start_watchdog(2.0e6);
    start_clocks();
    stream_mode = STREAM_NOISE;
    power_on_reset();

    // Reset values
    reg_check(ADDRESS_CONTROL, 32'h0, '1, "CONTROL reset value");
    reg_check(ADDRESS_STATUS, 32'h0, '1, "STATUS reset value");
    foreach (SETTING_ADDRESS[i]) reg_check(SETTING_ADDRESS[i], SETTING_RESET[i], '1, "reset value");
    foreach (READ_ONLY_ADDRESS[i]) reg_check(READ_ONLY_ADDRESS[i], READ_ONLY_RESET[i], '1,
                                            "reset value");

    // Read-only registers ignore writes
    foreach (READ_ONLY_ADDRESS[i]) begin
      reg_write(READ_ONLY_ADDRESS[i], 32'hFFFF_FFFF);
      reg_check(READ_ONLY_ADDRESS[i], READ_ONLY_RESET[i], '1, "read-only after writing ones");
      reg_write(READ_ONLY_ADDRESS[i], 32'h5A5A_A5A5);
      reg_check(READ_ONLY_ADDRESS[i], READ_ONLY_RESET[i], '1, "read-only after writing a pattern");
    end
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDRESS_STATUS, 32'h0, '1, "STATUS after writing ones");
    reg_write(ADDRESS_PERF_CAPTURE, 32'hFFFF_FFFF);
    reg_check(ADDRESS_PERF_BUSY, 32'h0, '1, "PERF_BUSY captured while stopped");
    reg_check(ADDRESS_PERF_TAKEN, 32'h0, '1, "PERF_TAKEN captured while stopped");

    // Settings hold exactly their fields
    foreach (SETTING_ADDRESS[i]) begin
      reg_write(SETTING_ADDRESS[i], 32'hFFFF_FFFF);
      reg_check(SETTING_ADDRESS[i], SETTING_MASK[i], '1, "setting after writing ones");
      reg_write(SETTING_ADDRESS[i], 32'h0);
      reg_check(SETTING_ADDRESS[i], 32'h0, '1, "setting after writing zero");
      data = $urandom;
      reg_write(SETTING_ADDRESS[i], data);
      reg_check(SETTING_ADDRESS[i], data & SETTING_MASK[i], '1, "setting after writing a pattern");
    end
    foreach (SETTING_ADDRESS[i]) begin
      expected[i] = (32'h3C96_5AA5 ^ 32'(i * 32'h0101_0101)) & SETTING_MASK[i];
      reg_write(SETTING_ADDRESS[i], expected[i]);
    end
    check_settings(expected, "settings pattern");
    reg_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    reg_check(ADDRESS_CONTROL, 32'h0, '1, "CONTROL after writing all but run");
    reg_check(ADDRESS_STATUS, 32'h0, '1, "STATUS after stopped writes");

    // Coefficient and twiddle windows while stopped
    for (int memory = 0; memory < 6; memory++) begin
      for (int index = 0; index < 10; index++) begin
        write_wide(window_address(memory, probe_word(index)), window_pattern(memory, probe_word(index)));
      end
    end
    check_windows(1'b0, "stopped");
    word = window_pattern(2, 77);
    write_wide(window_address(2, 77), word);
    reg_write(window_address(2, 77), 32'h1234_5678);
    read_wide(window_address(2, 77), 1'b0, word);
    if (word !== window_pattern(2, 77)) begin
      error($sformatf("a lone low-half write changed coefficient word: %h", word));
    end
    reg_write(window_address(2, 77), 32'h8765_4321);
    reg_write(window_address(2, 77) + 16'd1, 32'h0FED_CBA9);
    read_wide(window_address(2, 77), 1'b1, word);
    if (word !== 64'h0FED_CBA9_8765_4321) begin
      error($sformatf("coefficient word after a second low half reads %h", word));
    end

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{16'h000B, 16'h000F, 16'h001C, 16'h001F, 16'h0020, 16'h0103, 16'h0401,
                 16'h0FFF, 16'h1C00, 16'h1C02, 16'h1FFF, 16'h3000, 16'h3FFF, 16'h4800,
                 16'h4FFF, 16'h5800, 16'h6000, 16'h8001, 16'h8003, 16'h9000, 16'hC000,
                 16'hFFFF};
    foreach (unmapped[i]) reg_check(unmapped[i], 32'h0, '1, "unmapped address");
    foreach (unmapped[i]) reg_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) reg_check(unmapped[i], 32'h0, '1, "unmapped address after a write");
    check_settings(expected, "settings after unmapped writes");
    reg_check(ADDRESS_CONTROL, 32'h0, '1, "CONTROL after unmapped writes");
    reg_check(ADDRESS_STATUS, 32'h0, '1, "STATUS after unmapped writes");
    check_windows(1'b0, "after unmapped writes");

    // Back to back, reg_req held high throughout
    back_to_back = 1'b1;
    fork
      begin
        while (reg_req !== 1'b1) @(posedge reg_clk);
        while (back_to_back) begin
          @(posedge reg_clk);
          if (back_to_back && !reg_req) error("reg_req fell inside the back-to-back sequence");
        end
      end
      begin
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] third;
        logic [31:0] fourth;
        reg_write(ADDRESS_CHANNEL, 32'h0123_0045);
        reg_read(ADDRESS_CHANNEL, first);
        reg_write(ADDRESS_CHANNEL, 32'h0321_0054);
        reg_read(ADDRESS_ID, second);
        reg_read(ADDRESS_CHANNEL, third);
        reg_write(window_address(5, 200), 32'hCAFE_F00D);
        reg_write(window_address(5, 200) + 16'd1, 32'hBEEF_0001);
        reg_read(window_address(5, 200) + 16'd1, fourth);
        back_to_back = 1'b0;
        if (first !== 32'h0123_0045) error($sformatf("back to back: CHANNEL read %h", first));
        if (second !== EXPECTED_ID) error($sformatf("back to back: ID read %h", second));
        if (third !== 32'h0321_0054) error($sformatf("back to back: CHANNEL read %h", third));
        if (fourth !== 32'hBEEF_0001) error($sformatf("back to back: twiddle read %h", fourth));
      end
    join
    reg_write(ADDRESS_CHANNEL, expected[4]);

    // Tables and reset settings for the running part, so that the detector
    // seeds and trains its floors from frame 3 on
    foreach (SETTING_ADDRESS[i]) reg_write(SETTING_ADDRESS[i], SETTING_RESET[i]);
    load_tables("");
    check_tables();

    // Start: sweep busy, then zeroed state and history
    set_run(1'b1);
    reg_check(ADDRESS_STATUS, STATUS_SWEEP_BUSY, STATUS_SWEEP_BUSY, "sweep_busy after the start");
    wait_clk(300);
    reg_check(ADDRESS_STATUS, 32'h0, STATUS_SWEEP_BUSY, "sweep_busy after 300 cycles");
    reg_check(ADDRESS_CONTROL, 32'h1, '1, "CONTROL while running");
    for (int i = 0; i < 5; i++) begin
      int bin;
      bin = (i == 0) ? 0 : (i == 1) ? 1 : (i == 2) ? 513 : (i == 3) ? 700 : 1023;
      read_state(bin, state);
      if (state !== 128'h0) error($sformatf("per-bin state of bin %0d after the sweep: %h", bin, state));
      read_wide(HISTORY_WINDOW + 16'(2 * bin), i % 2 == 1, word);
      if (word !== 64'h0) error($sformatf("visit history of bin %0d after the sweep: %h", bin, word));
    end

    // Settings and windows are locked while running
    foreach (SETTING_ADDRESS[i]) begin
      reg_write(SETTING_ADDRESS[i], ~SETTING_RESET[i]);
      reg_check(SETTING_ADDRESS[i], SETTING_RESET[i], '1, "setting written while running");
      reg_check(ADDRESS_STATUS, STATUS_CONFIG_ERROR, STATUS_CONFIG_ERROR,
                "config_error after a settings write while running");
      reg_write(ADDRESS_STATUS, 32'h0);
      reg_check(ADDRESS_STATUS, STATUS_CONFIG_ERROR, STATUS_CONFIG_ERROR,
                "config_error after writing 0 to STATUS");
      reg_write(ADDRESS_STATUS, STATUS_CONFIRMED | STATUS_LOG_OVERFLOWED | STATUS_SWEEP_BUSY
                                | STATUS_CONFIRMED_2);
      reg_check(ADDRESS_STATUS, STATUS_CONFIG_ERROR, STATUS_CONFIG_ERROR,
                "config_error after clearing the other bits");
      reg_write(ADDRESS_STATUS, STATUS_CONFIG_ERROR);
      reg_check(ADDRESS_STATUS, 32'h0, STATUS_CONFIG_ERROR, "config_error after its clear");
    end
    for (int memory = 0; memory < 6; memory++) begin
      read_wide(window_address(memory, 255), memory % 2 == 1, word);
      if (word !== 64'h0) error($sformatf("window memory %0d reads %h while running", memory, word));
      write_wide(window_address(memory, 255), ~window_pattern(memory, 255));
      reg_check(ADDRESS_STATUS, STATUS_CONFIG_ERROR, STATUS_CONFIG_ERROR,
                "config_error after a window write while running");
      reg_write(ADDRESS_STATUS, STATUS_CONFIG_ERROR);
    end

    // Snapshots of the per-bin state while the detector updates it
    do begin
      wait_clk(256);
      reg_read(ADDRESS_FRAME, data);
    end while (data < 5);
    changed_bins = 0;
    for (int i = 0; i < 4; i++) begin
      int bin;
      logic [31:0] part;
      bin = 97 + 300 * i;
      read_state(bin, state);
      wait_clk(FRAME_LENGTH + 64);
      for (int k = 3; k > 0; k--) begin
        reg_read(STATE_WINDOW + 16'(4 * bin + k), part);
        if (part !== state[32 * k +: 32]) begin
          error($sformatf("bin %0d part %0d reads %h a frame later, the snapshot held %h", bin,
                          k, part, state[32 * k +: 32]));
        end
      end
      read_state(bin, state_again);
      if (state_again !== state) changed_bins++;
    end
    if (changed_bins == 0) begin
      error("no per-bin state changed over a frame, so the snapshot was not exercised");
    end

    // A part of a word not in the snapshot is read afresh
    for (int i = 0; i < 4; i++) begin
      int bin;
      int other;
      logic [31:0] part;
      logic [31:0] other_part;
      bin = 40 + 250 * i;
      other = bin + 1;
      read_state(bin, state);
      reg_read(STATE_WINDOW + 16'(4 * other), other_part);
      reg_read(STATE_WINDOW + 16'(4 * bin + 2), part);
      read_state(bin, state_again);
      if (part !== state[95:64] && part !== state_again[95:64]) begin
        error($sformatf("bin %0d part 2 read after another bin gives %h, the word holds %h", bin,
                        part, state_again[95:64]));
      end
      reg_read(STATE_WINDOW + 16'(4 * other + 3), other_part);
      reg_read(STATE_WINDOW + 16'(4 * bin + 1), part);
      reg_read(STATE_WINDOW + 16'(4 * bin), data);
      read_state(bin, state);
      if (part !== state_again[63:32] && part !== state[63:32]) begin
        error($sformatf("bin %0d part 1 read out of order gives %h, the word holds %h", bin, part,
                        state[63:32]));
      end
    end

    // Log and visit history parts in either order agree with each other
    for (int i = 0; i < 4; i++) begin
      logic [63:0] first;
      logic [63:0] second;
      read_wide(LOG_WINDOW + 16'(2 * (1 + 341 * i)), 1'b0, first);
      read_wide(LOG_WINDOW + 16'(2 * (1 + 341 * i)), 1'b1, second);
      if (first !== second) error($sformatf("log entry %0d reads %h, then %h", 1 + 341 * i, first, second));
      read_wide(HISTORY_WINDOW + 16'(2 * (3 + 300 * i)), 1'b1, first);
      read_wide(HISTORY_WINDOW + 16'(2 * (3 + 300 * i)), 1'b0, second);
      if (first !== second) error($sformatf("visit history of bin %0d reads %h, then %h", 3 + 300 * i, first, second));
    end

    // Counting frames and gaps; run written again changes nothing
    reg_read(ADDRESS_FRAME, frame_before);
    if (frame_before < 4 || frame_before > 20) begin
      error($sformatf("FRAME reads %0d some 8 frames after the start", frame_before));
    end
    reg_read(ADDRESS_GAP_COUNT, gaps_before);
    noise_gap_cycles = 37;
    wait_clk(100);
    reg_check(ADDRESS_GAP_COUNT, gaps_before + 37, '1, "GAP_COUNT after 37 gaps");
    set_run(1'b1);
    reg_check(ADDRESS_STATUS, 32'h0, STATUS_SWEEP_BUSY, "sweep_busy after run is written again");
    reg_read(ADDRESS_FRAME, frame_after);
    if (frame_after < frame_before) error("FRAME went back after run was written again");
    reg_check(ADDRESS_GAP_COUNT, gaps_before + 37, '1, "GAP_COUNT after run is written again");

    // Clearing run stops the input side; setting it again starts clean
    set_run(1'b0);
    reg_read(ADDRESS_FRAME, frame_before);
    reg_read(ADDRESS_GAP_COUNT, gaps_before);
    noise_gap_cycles = 50;
    wait_clk(2 * FRAME_LENGTH + 100);
    reg_check(ADDRESS_FRAME, frame_before, '1, "FRAME while stopped");
    reg_check(ADDRESS_GAP_COUNT, gaps_before, '1, "GAP_COUNT while stopped");
    check_windows(1'b1, "after running");
    set_run(1'b1);
    reg_check(ADDRESS_GAP_COUNT, 32'h0, '1, "GAP_COUNT after a new start");
    reg_check(ADDRESS_FRAME, 32'h0, '1, "FRAME after a new start");
    reg_check(ADDRESS_LOG_OVERFLOWS, 32'h0, '1, "LOG_OVERFLOWS after a new start");
    reg_check(ADDRESS_CONFIRM_COUNT, 32'h0, '1, "CONFIRM_COUNT after a new start");
    reg_check(ADDRESS_STATUS, STATUS_SWEEP_BUSY, STATUS_SWEEP_BUSY, "sweep_busy after a new start");

    // Test mode alone leaves the settings, and the pins then reset directly
    set_run(1'b0);
    foreach (SETTING_ADDRESS[i]) reg_write(SETTING_ADDRESS[i], expected[i]);
    reg_write(ADDRESS_CONTROL, 32'h1);
    wait_reg_clk(4);
    test_mode = 1'b1;
    wait_reg_clk(20);
    test_mode = 1'b0;
    wait_reg_clk(4);
    check_settings(expected, "settings after test_mode with the reset pins high");
    reg_check(ADDRESS_CONTROL, 32'h1, '1, "CONTROL after test_mode with the reset pins high");
    set_run(1'b0);
    foreach (SETTING_ADDRESS[i]) reg_write(SETTING_ADDRESS[i], expected[i]);
    wait_reg_clk(4);
    test_mode = 1'b1;
    wait_reg_clk(4);
    pulse_resets(1'b1, 1'b1, 3.0 * reg_period_ns);
    wait_reg_clk(8);
    test_mode = 1'b0;
    wait_reg_clk(8);
    reg_check(ADDRESS_CONTROL, 32'h0, '1, "CONTROL after a reset in test mode");
    reg_check(ADDRESS_STATUS, 32'h0, '1, "STATUS after a reset in test mode");
    check_settings(SETTING_RESET, "setting after a reset in test mode");
    reg_write(ADDRESS_CHANNEL, expected[4]);
    reg_check(ADDRESS_CHANNEL, expected[4], '1, "CHANNEL written after a reset in test mode");
    set_run(1'b1);
    reg_check(ADDRESS_STATUS, STATUS_SWEEP_BUSY, STATUS_SWEEP_BUSY,
              "sweep_busy after a start that follows a reset in test mode");
    wait_clk(300);
    reg_check(ADDRESS_STATUS, 32'h0, STATUS_SWEEP_BUSY,
              "sweep_busy 300 cycles after that start");

    // Reset brings every register back
    set_run(1'b0);
    pulse_resets(1'b1, 1'b1, RESET_NS);
    reg_check(ADDRESS_CONTROL, 32'h0, '1, "CONTROL after reset");
    reg_check(ADDRESS_STATUS, 32'h0, '1, "STATUS after reset");
    foreach (SETTING_ADDRESS[i]) reg_check(SETTING_ADDRESS[i], SETTING_RESET[i], '1, "after reset");
    foreach (READ_ONLY_ADDRESS[i]) reg_check(READ_ONLY_ADDRESS[i], READ_ONLY_RESET[i], '1,
                                            "after reset");
    finish_run();
  endtask

  // Resets in mid-traffic

  bit run_set;
  bit settings_written;
  logic [31:0] settings_pattern[SETTING_COUNT];

  // Time from raising reg_req to the falling edge that shows reg_ack
  task automatic measure_access(input bit write, output real length_ns);
    realtime start;
    int waited;
    @(negedge reg_clk);
    start = $realtime;
    raise_request(write, write ? ADDRESS_CONTROL : ADDRESS_CHANNEL, {31'b0, run_set});
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACCESS_TIMEOUT) fatal("no reg_ack while measuring an access");
    end while (reg_ack !== 1'b1);
    release_after_ack();
    acks_taken++;
    access_count++;
    length_ns = $realtime - start;
  endtask

  // One reset in the middle of one access. The access is a write of CONTROL
  // or a read of CHANNEL. The write sets run at a core reset and clears it at
  // a port reset, so the run bit afterwards shows whether the write was
  // performed after the reset. The read returns CHANNEL's reset value only
  // if it was served after a core reset. With drop set, the requester lowers
  // reg_req when the reset comes and starts the access again in the first
  // reg_clk cycle after the reset ends.
  task automatic reset_trial(input int kind, input bit parity, input bit write,
                             input bit drop, input real offset_ns);
    bit core_domain;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [31:0] channel_before;
    logic [31:0] channel_after;
    bit acknowledged;
    bit served_before;
    bit reset_started;
    bit expect_run;
    longint ack_edge;
    int waited;

    core_domain = kind != RESET_PORT;
    context_text = "";

    // Known settings, run set, and an even or odd number of accesses since
    // the last reset
    if (!settings_written) begin
      if (run_set) reg_write(ADDRESS_CONTROL, 32'h0);
      foreach (SETTING_ADDRESS[i]) reg_write(SETTING_ADDRESS[i], settings_pattern[i]);
      settings_written = 1'b1;
      run_set = 1'b0;
    end
    if (!run_set) set_run(1'b1);
    run_set = 1'b1;
    if ((access_count % 2) != int'(parity)) reg_check(ADDRESS_ID, EXPECTED_ID, '1, "ID");
    context_text = $sformatf("%s %s after %0d accesses, reset %0.3f ns in: ",
                             drop ? string'("dropped") : string'("held"),
                             write ? string'("write") : string'("read"), access_count, offset_ns);

    address = write ? ADDRESS_CONTROL : ADDRESS_CHANNEL;
    wdata = write ? {31'b0, core_domain} : 32'($urandom);
    channel_before = settings_pattern[4];
    channel_after = core_domain ? RESET_CHANNEL : settings_pattern[4];
    acknowledged = 1'b0;
    served_before = 1'b0;
    reset_started = 1'b0;
    rdata = 32'h0;

    @(negedge reg_clk);
    fork
      begin
        #(offset_ns * 1ns);
        reset_started = 1'b1;
        pulse_resets(kind != RESET_PORT, kind != RESET_CORE, RESET_NS);
      end
      begin
        raise_request(write, address, wdata);
        waited = 0;
        forever begin
          @(negedge reg_clk);
          waited++;
          if (reg_ack === 1'b1) begin
            acknowledged = 1'b1;
            ack_edge = reg_edge + 1;
            served_before = !reset_started || ack_edge <= reset_fall_edge + 4;
            rdata = reg_rdata;
            release_after_ack();
            acks_taken++;
            access_count++;
            break;
          end
          if (drop && resets_low) begin
            reg_req = 1'b0;
            break;
          end
          if (waited > ACCESS_TIMEOUT) fatal({context_text, "no reg_ack for the held access"});
        end
      end
    join

    if (acknowledged && !write) begin
      if (rdata !== (served_before ? channel_before : channel_after)) begin
        error($sformatf("CHANNEL read %s the reset returned %h, expected %h",
                        served_before ? string'("before") : string'("after"), rdata,
                        served_before ? channel_before : channel_after));
      end
    end
    if (drop) begin
      reg_access(write, address, wdata, rdata);
      if (!write && rdata !== channel_after) begin
        error($sformatf("CHANNEL read after the reset returned %h, expected %h", rdata,
                        channel_after));
      end
    end

    if (!write) expect_run = !core_domain;
    else if (!core_domain) expect_run = 1'b0;
    else expect_run = drop || (acknowledged && !served_before);
    reg_check(ADDRESS_CONTROL, {31'b0, expect_run}, '1, "run after the reset");
    run_set = expect_run;
    foreach (SETTING_ADDRESS[i]) begin
      reg_check(SETTING_ADDRESS[i], core_domain ? SETTING_RESET[i] : settings_pattern[i], '1,
                core_domain ? string'("setting after rst_n") : string'("setting after reg_rst_n"));
    end
    if (core_domain) settings_written = 1'b0;
    check_ack_balance();
    acks_seen = 0;
    acks_taken = 0;
    acks_dropped = 0;
    context_text = "";
  endtask

  task automatic run_resets(input int kind);
    real write_ns;
    real read_ns;
    real span_ns;
    int steps;
    int trials;

    foreach (settings_pattern[i]) begin
      settings_pattern[i] = (32'h6B5D_3A29 ^ 32'(i * 32'h1357_9BDF)) & SETTING_MASK[i];
      if (settings_pattern[i] == SETTING_RESET[i]) settings_pattern[i] ^= 32'h1;
    end

    start_watchdog(1.0e6);
    start_clocks();
    stream_mode = STREAM_NOISE;
    power_on_reset();
    reg_check(ADDRESS_ID, EXPECTED_ID, '1, "ID after power-on reset");

    // The sweep covers the whole access and a reg_clk cycle past its ack
    measure_access(1'b1, write_ns);
    measure_access(1'b0, read_ns);
    span_ns = ((write_ns > read_ns) ? write_ns : read_ns) + reg_period_ns;
    steps = int'(span_ns / clk_period_ns + 0.5);
    $display("an access takes %0.3f ns to write and %0.3f ns to read; %0d reset times per access",
             write_ns, read_ns, steps);

    trials = 0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int write = 0; write < 2; write++) begin
        for (int drop = 0; drop < 2; drop++) begin
          for (int step = 0; step < steps; step++) begin
            reset_trial(kind, parity[0], write[0], drop[0], step * clk_period_ns);
            trials++;
          end
        end
      end
    end
    $display("%0d resets applied", trials);
    if (kind == RESET_PORT) cut_off_reads();
    finish_run();
  endtask

  // A window read cut off by reg_rst_n while it waits for the start sweep.
  // The block finishes it and throws its word away, and must not let it
  // answer a later access. Coefficient memory 2 holds 0x2000 in every
  // coefficient, so each coefficient read after the reset must return
  // 0x2000_2000 and never the swept history word, 0.

  localparam logic [15:0] CUT_OFF_ADDRESS = HISTORY_WINDOW + 16'(2 * 9);
  localparam logic [15:0] PROBE_ADDRESS = COEFFICIENT_WINDOW + 16'(2 * (256 * 2 + 17));
  localparam logic [31:0] PROBE_WORD = 32'h2000_2000;
  localparam int PROBE_READS = 10;
  localparam int READ_DELAYS = 6;
  localparam int IDLE_CYCLES = 8;

  // With no samples there are no hops, so after the sweep the history bank
  // is busy at most with the epoch clear's read and write of its 256 words
  localparam int SWEEP_CYCLES = 256;
  localparam int CLEAR_CYCLES = 512;

  task automatic cut_off_trial(input int read_delay, input int idle_cycles, input int normal_edges,
                               input int bound_edges, inout int slowest, inout int first_wrong);
    logic [31:0] data;
    int acks_before;
    int errors_before;

    errors_before = error_count;
    context_text = $sformatf("cut-off read, %0d clk and %0d idle cycles: ", read_delay, idle_cycles);

    // The write that starts the sweep, then the history read from the edge
    // that shows its acknowledge
    reg_write(ADDRESS_CONTROL, 32'h1);
    @(posedge reg_clk);
    repeat (read_delay) @(posedge clk);
    #0.1ns;
    acks_before = acks_seen;
    raise_request(1'b0, CUT_OFF_ADDRESS, 32'h0);

    // Taken at the next edge; reg_rst_n falls at the falling edge after the
    // second edge after that, and reg_req is lowered once the port is in
    // reset. The read waits for the sweep all that time, so no acknowledge
    // may come for it.
    repeat (3) @(posedge reg_clk);
    @(negedge reg_clk);
    fork
      pulse_resets(1'b0, 1'b1, RESET_NS);
      begin
        repeat (4) @(negedge reg_clk);
        reg_req = 1'b0;
      end
    join
    while (reg_edge <= reset_rise_edge + 5) @(posedge reg_clk);
    if (acks_seen != acks_before) error("reg_ack came for the history read cut off by the reset");

    // The first access after the reset waits at most for the cut-off one
    reg_write(ADDRESS_CONTROL, 32'h0);
    if (access_edges > slowest) slowest = access_edges;
    if (access_edges > bound_edges) begin
      error($sformatf("the write after the reset was acknowledged %0d edges after it was taken, %s",
                      access_edges, $sformatf("the bound is %0d", bound_edges)));
    end

    repeat (idle_cycles) @(negedge reg_clk);
    for (int i = 0; i < PROBE_READS; i++) begin
      reg_read(PROBE_ADDRESS, data);
      if (data !== PROBE_WORD) begin
        error($sformatf("coefficient read %0d returns %h, expected %h", i, data, PROBE_WORD));
      end
      if (access_edges > normal_edges) begin
        error($sformatf("coefficient read %0d acknowledged %0d edges after it was taken, %s", i,
                        access_edges, $sformatf("%0d at most without a reset", normal_edges)));
      end
    end
    if (error_count != errors_before && first_wrong < 0) begin
      first_wrong = read_delay * IDLE_CYCLES + idle_cycles + 1;
    end
    context_text = "";
  endtask

  task automatic cut_off_reads();
    logic [31:0] data;
    int normal_edges;
    int bound_edges;
    int slowest;
    int first_wrong;
    int errors_before;

    errors_before = error_count;
    stream_mode = STREAM_IDLE;
    reg_write(ADDRESS_CONTROL, 32'h0);
    for (int word = 0; word < 256; word++) begin
      write_wide(COEFFICIENT_WINDOW + 16'(2 * (256 * 2 + word)), {2{PROBE_WORD}});
    end

    // Acknowledge edges without a reset, at several phases of the two clocks
    normal_edges = 0;
    for (int i = 0; i < 16; i++) begin
      repeat (i % 3) @(negedge reg_clk);
      if (i % 2 == 0) begin
        reg_write(ADDRESS_CONTROL, 32'h0);
      end else begin
        reg_read(PROBE_ADDRESS, data);
        if (data !== PROBE_WORD) error($sformatf("coefficient word 17 of memory 2 reads %h", data));
      end
      if (access_edges > normal_edges) normal_edges = access_edges;
    end
    bound_edges = normal_edges
                  + int'($ceil(real'(SWEEP_CYCLES + CLEAR_CYCLES) * clk_period_ns / reg_period_ns));
    $display("cut-off reads: accesses take up to %0d edges, %0d after a port reset", normal_edges,
             bound_edges);

    slowest = 0;
    first_wrong = -1;
    for (int read_delay = 0; read_delay < READ_DELAYS; read_delay++) begin
      for (int idle_cycles = 0; idle_cycles < IDLE_CYCLES; idle_cycles++) begin
        cut_off_trial(read_delay, idle_cycles, normal_edges, bound_edges, slowest, first_wrong);
      end
    end
    check_ack_balance();
    $display("cut-off reads: %0d trials, the first access after the reset took up to %0d edges%s",
             READ_DELAYS * IDLE_CYCLES, slowest,
             (first_wrong < 0) ? "" : $sformatf(", first failing trial %0d", first_wrong));
    $display("%s cut-off history read", (error_count == errors_before) ? "PASS" : "FAIL");
  endtask

  // Synthesized stimulus

  localparam real PI = 3.141592653589793;
  localparam int PULSE_LENGTH = 1536;

  // xorshift32, so that every simulator draws the same stimulus
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real uniform_random();
    return (real'(next_random() >> 8) + 0.5) / 16777216.0;
  endfunction

  function automatic real gaussian_random();
    real radius;
    radius = $sqrt(-2.0 * $ln(uniform_random()));
    return radius * $cos(2.0 * PI * uniform_random());
  endfunction

  function automatic longint round_real(input real value);
    if (value >= 0.0) return longint'($floor(value + 0.5));
    return -longint'($floor(-value + 0.5));
  endfunction

  function automatic int bit_reverse(input int value, input int width);
    int result;
    result = 0;
    for (int i = 0; i < width; i++) result |= ((value >> i) & 1) << (width - 1 - i);
    return result;
  endfunction

  real synth_signal[$];

  // One frame of Gaussian noise, repeated, so that the floors settle exactly
  task automatic synth_noise(input int frames, input real sigma, input int unsigned seed);
    real noise[FRAME_LENGTH];
    random_state = seed;
    foreach (noise[i]) noise[i] = sigma * gaussian_random();
    synth_signal.delete();
    for (int n = 0; n < frames * FRAME_LENGTH; n++) synth_signal.push_back(noise[n % FRAME_LENGTH]);
  endtask

  // Every bin at the same power, from Schroeder phases, one frame repeated.
  // Noise leaves some bins with a floor near zero, which the leakage of any
  // pulse then takes over the threshold.
  real flat_frame[FRAME_LENGTH];
  bit flat_ready = 1'b0;

  task automatic synth_flat(input int frames, input real rms);
    real cosine[FRAME_LENGTH];
    real power;
    if (!flat_ready) begin
      foreach (cosine[i]) cosine[i] = $cos(2.0 * PI * real'(i) / real'(FRAME_LENGTH));
      power = 0.0;
      for (int n = 0; n < FRAME_LENGTH; n++) begin
        flat_frame[n] = 0.5;
        for (int k = 1; k < BINS; k++) flat_frame[n] += cosine[(k * n + k * k) % FRAME_LENGTH];
        power += flat_frame[n] * flat_frame[n];
      end
      foreach (flat_frame[n]) flat_frame[n] *= rms / $sqrt(power / real'(FRAME_LENGTH));
      flat_ready = 1'b1;
    end
    synth_signal.delete();
    for (int n = 0; n < frames * FRAME_LENGTH; n++) synth_signal.push_back(flat_frame[n % FRAME_LENGTH]);
  endtask

  function automatic real carrier_phase(input int bin);
    return 2.0 * PI * real'((longint'(bin) * 64'd2654435761) % 4096) / 4096.0;
  endfunction

  // Sample of the Gaussian stream at a line from the start beat: its own
  // xorshift draws fresh noise, and the frame's tones are added from the
  // first sample of that frame on
  int unsigned stream_state;

  function automatic real stream_uniform();
    stream_state ^= stream_state << 13;
    stream_state ^= stream_state >> 17;
    stream_state ^= stream_state << 5;
    return (real'(stream_state >> 8) + 0.5) / 16777216.0;
  endfunction

  function automatic logic [17:0] gaussian_word(input int line);
    int position;
    real value;
    longint rounded;
    position = line % FRAME_LENGTH;
    if (position == 0) begin
      frame_tones.delete();
      foreach (planned_tones[i]) begin
        if (planned_tones[i].frame == line / FRAME_LENGTH) frame_tones.push_back(planned_tones[i].bin);
      end
    end
    value = gaussian_rms * $sqrt(-2.0 * $ln(stream_uniform())) * $cos(2.0 * PI * stream_uniform());
    foreach (frame_tones[i]) begin
      value += tone_amplitude * $cos(2.0 * PI * real'((frame_tones[i] * position) % FRAME_LENGTH)
                                     / real'(FRAME_LENGTH) + carrier_phase(frame_tones[i]));
    end
    rounded = round_real(value);
    if (rounded > 2047) rounded = 2047;
    if (rounded < -2048) rounded = -2048;
    return {2'b10, 16'(rounded)};
  endfunction

  // Hann-shaped burst of bin-centred carriers, centred on the first sample of
  // a frame, which the detector sees in the frame after it. With spread, the
  // i-th of n carriers takes pi i^2 / n more phase (Schroeder), so that many
  // carriers in a row do not add up to one tall peak.
  task automatic synth_pulse(input int centre_frame, input int carriers[$], input real amplitude,
                             input int length = PULSE_LENGTH, input bit spread = 1'b0);
    int first;
    int n;
    real envelope;
    real total;
    real extra[$];
    foreach (carriers[i]) begin
      extra.push_back(spread ? PI * real'(i * i) / real'(carriers.size()) : 0.0);
    end
    first = centre_frame * FRAME_LENGTH - length / 2;
    for (int k = 0; k < length; k++) begin
      n = first + k;
      if (n < 0 || n >= synth_signal.size()) continue;
      envelope = 0.5 - 0.5 * $cos(2.0 * PI * (real'(k) + 0.5) / real'(length));
      total = 0.0;
      foreach (carriers[i]) begin
        total += amplitude * $cos(2.0 * PI * real'((longint'(carriers[i]) * n) % FRAME_LENGTH)
                                  / real'(FRAME_LENGTH) + carrier_phase(carriers[i]) + extra[i]);
      end
      synth_signal[n] += envelope * total;
    end
  endtask

  task automatic synth_words();
    longint value;
    sample_words.delete();
    foreach (synth_signal[n]) begin
      value = round_real(synth_signal[n]);
      if (value > 2047) value = 2047;
      if (value < -2048) value = -2048;
      sample_words.push_back({2'b10, 16'(value)});
    end
  endtask

  // Reference channelizer, from the specification's arithmetic

  longint prototype_sum[FRAME_LENGTH];
  longint reference_y[FRAME_LENGTH];
  longint reference_re[FRAME_LENGTH];
  longint reference_im[FRAME_LENGTH];
  longint factor_cosine[12][FRAME_LENGTH];
  longint factor_sine[12][FRAME_LENGTH];
  int rounding_ties[12];
  int reference_stages;

  function automatic longint coefficient(input int index);
    return longint'($signed(coefficient_table[index / 4][16 * (index % 4) +: 16]));
  endfunction

  // W_size^exponent as C and S: the loaded quarter wave with (-j)^q for
  // W_2048, the loaded circle for W_512, and rounded constants below
  function automatic void twiddle_factor(input int size, input int exponent,
                                         output longint cosine, output longint sine);
    logic [63:0] word;
    longint swap;
    int rest;
    if (size == 2048 || size == 512) begin
      rest = (size == 2048) ? exponent % 512 : exponent;
      word = twiddle_table[((size == 2048) ? 0 : 256) + rest / 2];
      cosine = longint'($signed(word[32 * (rest % 2) +: 16]));
      sine = longint'($signed(word[32 * (rest % 2) + 16 +: 16]));
      if (size == 2048) begin
        for (int q = 0; q < exponent / 512; q++) begin
          swap = cosine;
          cosine = -sine;
          sine = swap;
        end
      end
    end else begin
      cosine = round_real(16384.0 * $cos(2.0 * PI * real'(exponent) / real'(size)));
      sine = round_real(16384.0 * $sin(2.0 * PI * real'(exponent) / real'(size)));
    end
  endfunction

  function automatic void prepare_reference();
    int index;
    int size;
    for (int p = 0; p < FRAME_LENGTH; p++) begin
      prototype_sum[p] = 0;
      for (int k = 0; k < 4; k++) begin
        index = p + FRAME_LENGTH * k;
        prototype_sum[p] += coefficient((index < 4096) ? index : 8191 - index);
      end
    end
    for (int stage = 2; stage <= 10; stage += 2) begin
      size = 1 << (13 - stage);
      for (int exponent = 0; exponent < 3 * (size / 4); exponent++) begin
        twiddle_factor(size, exponent, factor_cosine[stage][exponent],
                       factor_sine[stage][exponent]);
      end
    end
  endfunction

  // Filter output of a frame whose three predecessors were the same frame
  function automatic longint steady_filter(input int position, input longint sample);
    longint value;
    value = (sample * prototype_sum[position] + 8192) >>> 14;
    if (value > 16383) return 16383;
    if (value < -16384) return -16384;
    return value;
  endfunction

  function automatic void reference_fft();
    int length;
    int half;
    int size;
    int quarter;
    int offset;
    int exponent;
    longint high;
    longint low;
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    longint product_re;
    longint product_im;
    longint value;

    foreach (rounding_ties[i]) rounding_ties[i] = 0;
    for (int t = 0; t < FRAME_LENGTH; t++) begin
      reference_re[t] = reference_y[t];
      reference_im[t] = 0;
    end

    // The stage count is a variable so that the simulator keeps one copy of
    // the loop body instead of one per stage
    for (int stage = 1; stage <= reference_stages; stage++) begin
      length = 1 << (12 - stage);
      half = length / 2;

      // Butterflies
      for (int block = 0; block < FRAME_LENGTH; block += length) begin
        for (int i = block; i < block + half; i++) begin
          a_re = reference_re[i];
          a_im = reference_im[i];
          b_re = reference_re[i + half];
          b_im = reference_im[i + half];
          reference_re[i] = a_re + b_re;
          reference_im[i] = a_im + b_im;
          reference_re[i + half] = a_re - b_re;
          reference_im[i + half] = a_im - b_im;
        end
      end

      // -j after odd stages
      if (stage % 2 == 1 && stage < 11) begin
        for (int block = 0; block < FRAME_LENGTH; block += length) begin
          for (int i = block + half + half / 2; i < block + length; i++) begin
            value = reference_re[i];
            reference_re[i] = reference_im[i];
            reference_im[i] = -value;
          end
        end
      end

      // Twiddles after even stages: quarter r of a pair's block takes
      // W^(u k) with k = 2, 1, 3 for r = 1, 2, 3
      if (stage % 2 == 0) begin
        size = 2 * length;
        quarter = size / 4;
        high = (64'sd1 <<< (14 + stage)) - 1;
        low = -(64'sd1 <<< (14 + stage));
        for (int t = 0; t < FRAME_LENGTH; t++) begin
          offset = t % size;
          if (offset < quarter || offset % quarter == 0) continue;
          exponent = (offset % quarter)
                   * ((offset / quarter == 1) ? 2 : (offset / quarter == 2) ? 1 : 3);
          a_re = reference_re[t];
          a_im = reference_im[t];
          product_re = a_re * factor_cosine[stage][exponent]
                     + a_im * factor_sine[stage][exponent];
          product_im = a_im * factor_cosine[stage][exponent]
                     - a_re * factor_sine[stage][exponent];
          if ((product_re & 64'sd16383) == 64'sd8192) rounding_ties[stage]++;
          if ((product_im & 64'sd16383) == 64'sd8192) rounding_ties[stage]++;
          value = (product_re + 8192) >>> 14;
          reference_re[t] = (value > high) ? high : (value < low) ? low : value;
          value = (product_im + 8192) >>> 14;
          reference_im[t] = (value > high) ? high : (value < low) ? low : value;
        end
      end
    end
  endfunction

  // Power of the bin at output position m
  function automatic logic [31:0] reference_power(input int position);
    longint re;
    longint im;
    longint power;
    re = reference_re[2 * position];
    im = reference_im[2 * position];
    power = (re * re + im * im) >>> 8;
    return (power > 64'sh0000_0000_FFFF_FFFF) ? 32'hFFFF_FFFF : 32'(power);
  endfunction

  // Spectrum: every bin of a loud broadband frame

  task automatic run_spectrum();
    int unsigned seed;
    int samples[FRAME_LENGTH];
    logic [31:0] power[BINS];
    logic [127:0] state;
    logic [127:0] expected;
    int wrong_bins;

    start_watchdog(1.0e6);
    start_clocks();
    power_on_reset();
    load_tables("");
    check_tables();
    prepare_reference();

    // The frame is the first whose products in the constant-table stages (6,
    // 8 and 10) include one exactly halfway between two results, where round
    // half up differs from rounding away from zero and from rounding the
    // negated product
    seed = 0;
    do begin
      seed++;
      if (seed > 2000) fatal("no frame up to seed 2000 has rounding ties in stages 6, 8 and 10");
      random_state = seed;
      for (int p = 0; p < FRAME_LENGTH; p++) begin
        samples[p] = int'(next_random() % 4095) - 2047;
        reference_y[p] = steady_filter(p, longint'(samples[p]));
      end
      reference_fft();
    end while (rounding_ties[6] == 0 || rounding_ties[8] == 0 || rounding_ties[10] == 0);
    $display("frame of seed %0d: rounding ties %0d, %0d, %0d, %0d and %0d in stages 2 to 10",
             seed, rounding_ties[2], rounding_ties[4], rounding_ties[6], rounding_ties[8],
             rounding_ties[10]);
    for (int m = 0; m < BINS; m++) power[bit_reverse(m, 10)] = reference_power(m);

    // The same frame from the start beat on; any report is an error
    sample_words.delete();
    foreach (samples[p]) sample_words.push_back({2'b10, 16'(samples[p])});
    reports_recorded = 1'b1;
    set_run(1'b1);
    wait_clk(20);
    case_running = 1'b1;
    stream_line = 0;
    stream_mode = STREAM_SAMPLES;
    while (!samples_started) @(posedge clk);

    // Frame 3 seeds every floor with 16 P and the frames after it keep it,
    // so once frame 3's bins are written each word holds 16 P as floor and
    // P as power
    wait_edge(first_sample_edge + 6 * FRAME_LENGTH);
    wrong_bins = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      read_state(bin, state);
      expected = '0;
      expected[35:0] = {power[bin], 4'h0};
      expected[127:96] = power[bin];
      if (state !== expected) begin
        wrong_bins++;
        error($sformatf("per-bin state of bin %0d reads %h, expected %h", bin, state, expected));
      end
    end
    $display("%0d of %0d bins differ from the reference", wrong_bins, BINS);
    reg_check(ADDRESS_LOG_POINTERS, 32'h0, '1, "LOG_POINTERS after a steady frame");

    // The quiet band follows on the same block, run cleared in between. The
    // twiddles stay loaded.
    stop_stream();
    load_coefficients({case_root, "/quiet/coefficients.mem"});
    check_tables();
    quiet_pass(4.0, 32'h1B87_3593);
    quiet_pass(7.0, 32'h7F4A_7C15);
    hopping_radars();
    finish_run();
  endtask

  // Quiet band: the floors must follow noise of a few LSB rms, so that noise
  // alone seldom crosses the threshold

  localparam int QUIET_FRAMES = 40;
  localparam int QUIET_BINS = 96;
  localparam real QUIET_PULSE_RATE = 0.005;

  // With the reset settings frames 0 to 2 are blanked, frame 3 seeds, 16
  // frames train and frame 19 is the first to detect
  localparam int FIRST_DETECTING_FRAME = 19;

  task automatic start_gaussian_stream(input real rms, input int unsigned seed);
    gaussian_rms = rms;
    stream_state = seed;
    samples_started = 1'b0;
    seen_reports.delete();
    report_cycles.delete();
    foreach (seen_bins[bin]) seen_bins[bin] = 1'b0;
    confirmations_seen = 0;
    confirmation_cycles.delete();
    reports_recorded = 1'b1;
    set_run(1'b1);
    wait_clk(20);
    case_running = 1'b1;
    stream_line = 0;
    stream_mode = STREAM_GAUSSIAN;
    while (!samples_started) @(posedge clk);
  endtask

  // Bins and reports in flight finish within a frame after run is cleared
  task automatic stop_stream();
    set_run(1'b0);
    case_running = 1'b0;
    stream_mode = STREAM_IDLE;
    wait_clk(FRAME_LENGTH + REPORT_DELAY);
  endtask

  task automatic quiet_pass(input real rms, input int unsigned seed);
    logic [31:0] part[3];
    logic [35:0] floor;
    logic [35:0] lowest;
    logic [35:0] highest;
    longint floor_sum;
    int bin;
    int zero_floors;
    int pulses;
    int open_bursts;
    int frames;
    int reports_before;
    int errors_before;
    real rate;
    real mean_power;

    errors_before = error_count;
    context_text = $sformatf("quiet band at %0.1f LSB rms: ", rms);
    foreach (SETTING_ADDRESS[i]) reg_write(SETTING_ADDRESS[i], SETTING_RESET[i]);
    tone_amplitude = 0.0;
    planned_tones.delete();
    reports_before = reports_total;
    start_gaussian_stream(rms, seed);

    // Every bin up to frame QUIET_FRAMES - 1 written
    wait_edge(first_sample_edge + longint'(QUIET_FRAMES) * FRAME_LENGTH + REPORT_DELAY + 2 * BINS);

    // Floor from parts 0 and 1, open from part 1 and the open burst's count
    // of leading edges from part 2, all of one snapshot
    zero_floors = 0;
    pulses = 0;
    open_bursts = 0;
    floor_sum = 0;
    lowest = '1;
    highest = '0;
    for (int i = 0; i < QUIET_BINS; i++) begin
      bin = 1 + (i * (BINS - 2)) / (QUIET_BINS - 1);
      for (int k = 0; k < 3; k++) reg_read(STATE_WINDOW + 16'(4 * bin + k), part[k]);
      floor = {part[1][3:0], part[0]};
      if (floor == 36'h0) zero_floors++;
      if (floor < lowest) lowest = floor;
      if (floor > highest) highest = floor;
      floor_sum += longint'(floor);
      open_bursts += part[1][9];
      pulses += part[2][22:18];
    end

    // Frames past QUIET_FRAMES - 1 that the reads overlap are not counted,
    // which can only raise the rate
    frames = QUIET_FRAMES - FIRST_DETECTING_FRAME;
    rate = real'(pulses) / real'(QUIET_BINS * frames);
    mean_power = real'(floor_sum) / 16.0 / real'(QUIET_BINS);
    $display("quiet band at %0.1f LSB rms: floors %0d to %0d, mean power %0.1f (%0.2f s^2), %s",
             rms, lowest, highest, mean_power, mean_power / (rms * rms),
             $sformatf("%0d pulses in %0d open bursts, %0.5f per bin and frame", pulses, open_bursts,
                       rate));
    if (zero_floors > 0) error($sformatf("%0d of %0d floors read 0", zero_floors, QUIET_BINS));
    if (rate >= QUIET_PULSE_RATE) begin
      error($sformatf("%0d pulses in %0d bins over %0d detecting frames, %0.4f per bin and frame",
                      pulses, QUIET_BINS, frames, rate));
    end

    // A mean power of about 8 s^2: half to twice that
    if (mean_power < 4.0 * rms * rms || mean_power > 16.0 * rms * rms) begin
      error($sformatf("mean floor %0.1f is not near 16 x 8 s^2 = %0.1f", mean_power * 16.0,
                      128.0 * rms * rms));
    end
    if (reports_total != reports_before) begin
      error($sformatf("%0d reports, but no burst can close in %0d frames", reports_total - reports_before,
                      QUIET_FRAMES));
    end
    stop_stream();
    context_text = "";
    $display("%s quiet band at %0.1f LSB rms", (error_count == errors_before) ? "PASS" : "FAIL", rms);
  endtask

  // Hopping radars in a quiet band
  //
  // Two radars of eight bursts, three pulses a burst, each burst in a new
  // bin, one radar inside CHANNEL and one outside it. A pulse is a
  // bin-centred tone over one whole input frame, which the filter below
  // passes into the two frames after it, so every pulse is two frames wide.
  // A burst closes 16 frames after its last pulse. The next burst of a
  // radar starts in the frame of the last pulse of the one before, which
  // the time window still accepts (|0 - 4| <= 8) and which is the shortest
  // train that the matcher follows. The radars are HOPPING_LAG frames apart,
  // so each burst of one radar starts before the last pulse of the other's
  // latest burst in the slots, and can only match its own radar's slot.

  localparam logic [31:0] HOPPING_DETECT = 32'h0010_F3C0;
  localparam logic [31:0] HOPPING_BURST = 32'h0000_3010;
  localparam logic [31:0] HOPPING_CONFIRM = 32'h0003_0040;
  localparam logic [31:0] HOPPING_THRESHOLD = 32'h0000_0005;
  localparam logic [31:0] HOPPING_CHANNEL = 32'h01F4_00C8;
  localparam real HOPPING_RMS = 5.0;
  localparam real HOPPING_AMPLITUDE = 120.0;
  localparam int HOPPING_PRI = 4;
  localparam int HOPPING_FIRST_FRAME = FIRST_DETECTING_FRAME - 1;
  localparam int HOPPING_LAG = 1;
  localparam int HOPPING_BURSTS = 8;
  localparam int HOPPING_PULSES = 3;

  // Each bound of the channel, bins 200 and 500, and a bin just outside each
  // hops
  localparam int HOPPING_INSIDE[HOPPING_BURSTS] = '{260, 420, 200, 330, 470, 230, 380, 500};
  localparam int HOPPING_OUTSIDE[HOPPING_BURSTS] = '{880, 100, 199, 501, 640, 30, 760, 960};

  // The filter passes the two frames before the newest, at a gain of 1/2 each
  task automatic load_delay_filter();
    for (int memory = 0; memory < 4; memory++) begin
      for (int word = 0; word < 256; word++) begin
        write_wide(COEFFICIENT_WINDOW + 16'(2 * (256 * memory + word)),
                   (memory < 2) ? 64'h0 : 64'h2000_2000_2000_2000);
      end
    end
  endtask

  function automatic int hopping_report(input int bin);
    foreach (seen_reports[i]) begin
      if (int'(seen_reports[i][9:0]) == bin) return i;
    end
    return -1;
  endfunction

  task automatic hopping_radars();
    int reports[BINS];
    int planned[BINS];
    int hops;
    int reaching;
    int last_frame;
    int errors_before;
    int reaching_report;
    int next_report;
    report_t burst;

    errors_before = error_count;
    context_text = "hopping radars: ";
    load_delay_filter();
    foreach (SETTING_ADDRESS[i]) reg_write(SETTING_ADDRESS[i], SETTING_RESET[i]);
    reg_write(ADDRESS_DETECT, HOPPING_DETECT);
    reg_write(ADDRESS_BURST, HOPPING_BURST);
    reg_write(ADDRESS_CONFIRM, HOPPING_CONFIRM);
    reg_write(ADDRESS_CONFIRM_THRESHOLD, HOPPING_THRESHOLD);
    reg_write(ADDRESS_CHANNEL, HOPPING_CHANNEL);

    planned_tones.delete();
    foreach (planned[bin]) planned[bin] = 0;
    for (int radar = 0; radar < 2; radar++) begin
      for (int k = 0; k < HOPPING_BURSTS; k++) begin
        for (int j = 0; j < HOPPING_PULSES; j++) begin
          planned_tones.push_back('{frame: HOPPING_FIRST_FRAME + radar * HOPPING_LAG
                                           + k * (HOPPING_PULSES - 1) * HOPPING_PRI + j * HOPPING_PRI,
                                    bin: (radar == 0) ? HOPPING_INSIDE[k] : HOPPING_OUTSIDE[k]});
        end
        planned[(radar == 0) ? HOPPING_INSIDE[k] : HOPPING_OUTSIDE[k]]++;
      end
    end
    tone_amplitude = HOPPING_AMPLITUDE;
    start_gaussian_stream(HOPPING_RMS, 32'h3C6E_F372);

    // A tone in input frame F starts a pulse in frame F + 1, so the last
    // burst closes in frame F + 17 and is reported in the frame after
    last_frame = 0;
    foreach (planned_tones[i]) begin
      if (planned_tones[i].frame > last_frame) last_frame = planned_tones[i].frame;
    end
    wait_edge(first_sample_edge + longint'(last_frame + 1 + 16 + 1) * FRAME_LENGTH
              + REPORT_DELAY + 2 * BINS + 100);

    // Every planned burst reported once, and no other
    foreach (reports[bin]) reports[bin] = 0;
    foreach (seen_reports[i]) reports[seen_reports[i][9:0]]++;
    foreach (reports[bin]) begin
      if (reports[bin] != planned[bin]) begin
        error($sformatf("bin %0d reported %0d times for %0d planned bursts", bin, reports[bin],
                        planned[bin]));
      end
    end
    if (seen_reports.size() > 0) begin
      burst = report_t'(seen_reports[0]);
      $display("hopping radars: %0d reports, the first of bin %0d from frame %0d to %0d, %s",
               seen_reports.size(), burst.bin, burst.start, burst.last,
               $sformatf("pri %0d, %0d pulses, width %0d, amplitude %0d", burst.pri, burst.count,
                         burst.width, burst.amp));
    end

    // A radar's first burst loads a slot and its second matches it. Each
    // later one hops (min_hops 3), six a radar. The inside radar's hops set
    // six bits in six bins, and its fifth, from its seventh burst, reaches
    // the threshold of 5.
    hops = HOPPING_BURSTS - int'(HOPPING_CONFIRM[21:16]) + 1;
    reaching = int'(HOPPING_CONFIRM[21:16]) - 1 + int'(HOPPING_THRESHOLD);
    reg_check(ADDRESS_HOPS, 32'(2 * hops), '1, "HOPS");
    reg_check(ADDRESS_CONFIRM_COUNT, 32'(hops), '1, "CONFIRM_COUNT");
    reg_check(ADDRESS_CONFIRMATIONS, 32'h1, '1, "CONFIRMATIONS");
    reg_check(ADDRESS_DROPPED_BURSTS, 32'h0, '1, "DROPPED_BURSTS");
    reg_check(ADDRESS_STATUS, STATUS_CONFIRMED, STATUS_STICKY, "STATUS");
    if (confirmations_seen != 1) begin
      error($sformatf("radar_confirmed pulsed %0d times, expected once", confirmations_seen));
    end
    reaching_report = hopping_report(HOPPING_INSIDE[reaching - 1]);
    next_report = hopping_report(HOPPING_INSIDE[reaching]);
    if (confirmation_cycles.size() > 0 && reaching_report >= 0 && next_report >= 0) begin
      $display("hopping radars: radar_confirmed at cycle %0d, burst %0d inside reported at %0d, %s",
               confirmation_cycles[0], reaching, report_cycles[reaching_report],
               $sformatf("burst %0d at %0d", reaching + 1, report_cycles[next_report]));
      if (confirmation_cycles[0] <= report_cycles[reaching_report]
          || confirmation_cycles[0] >= report_cycles[next_report]) begin
        error($sformatf("radar_confirmed at cycle %0d, outside the reports of bursts %0d and %0d %s",
                        confirmation_cycles[0], reaching, reaching + 1,
                        $sformatf("inside (cycles %0d and %0d)", report_cycles[reaching_report],
                                  report_cycles[next_report])));
      end
    end else if (confirmations_seen > 0) begin
      error($sformatf("radar_confirmed at cycle %0d, but bursts %0d and %0d inside were not both %s",
                      confirmation_cycles[0], reaching, reaching + 1, "reported"));
    end
    stop_stream();
    context_text = "";
    $display("%s hopping radars in a quiet band", (error_count == errors_before) ? "PASS" : "FAIL");
  endtask

  // Back-end model: burst log, track matcher and window confirmer, fed with
  // the reports as they left. The matcher's timing is open in the
  // specification, so every take and hop is given a window, and the run
  // fails if an age tick or an epoch change could fall inside one.

  localparam int TIMING_GUARD = 40;

  typedef struct {
    bit valid;
    int last;
    int pri;
    int width;
    int amp;
    int hops;
    int age;
  } slot_model_t;

  typedef struct {
    longint earliest;
    longint latest;
    int bin;
  } hop_model_t;

  slot_model_t model_slots[SLOTS];
  hop_model_t model_hops[$];
  logic [63:0] model_history[BINS];
  int model_count;
  int model_confirmations;
  int model_dropped;
  int model_cleared_bits;
  int model_stale_loads;
  bit model_far_slot[SLOTS];

  // Second count, and what both counts went through
  int model_count_2;
  int model_reached;
  int model_reached_2;
  int model_reached_both;
  int model_shared_hops;
  int model_outside_hops;
  int model_hops_in_clear;
  int model_cleared_inside;
  int model_cleared_inside_2;
  int model_pending;
  int model_pending_2;

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic bit in_range(input int bin, input logic [31:0] range);
    return bin >= int'(range[9:0]) && bin <= int'(range[25:16]);
  endfunction

  // The clear runs through the epoch, so a hop can see any number of its
  // falls. The run fails when that decides whether the count reaches the
  // threshold.
  function automatic bit reach_is_open(input int count, input int pending,
                                       input logic [31:0] threshold);
    return pending > 0 && int'(threshold[16:0]) - 1 >= count
           && int'(threshold[16:0]) - 1 <= count + pending;
  endfunction

  function automatic void model_matcher(input logic [31:0] match, input logic [31:0] confirm);
    report_t burst;
    longint decision;
    longint earliest;
    longint latest;
    longint tick;
    int tick_frame;
    int best;
    int best_score;
    int free;
    int chosen;
    int time_error;
    int pri_error;
    bit far_slot[SLOTS];

    foreach (model_slots[s]) model_slots[s] = '{default: 0};
    foreach (model_far_slot[s]) model_far_slot[s] = 1'b0;
    model_hops.delete();
    model_dropped = 0;
    model_stale_loads = 0;
    tick_frame = 64;
    earliest = -1000;
    latest = -1000;
    foreach (seen_reports[i]) begin
      burst = report_t'(seen_reports[i]);

      // A take comes 2 to 5 cycles after the log's decision, and 5 after the last
      decision = report_cycles[i] - 7;
      earliest = (decision + 2 > earliest + 5) ? decision + 2 : earliest + 5;
      latest = (decision + 5 > latest + 5) ? decision + 5 : latest + 5;
      while (longint'(tick_frame) * FRAME_LENGTH < earliest - TIMING_GUARD) begin
        foreach (model_slots[s]) begin
          if (model_slots[s].valid && model_slots[s].age < 255) model_slots[s].age++;
        end
        tick_frame += 64;
      end
      tick = longint'(tick_frame) * FRAME_LENGTH;
      if (tick <= latest + TIMING_GUARD) begin
        error($sformatf("the take of report %0d (cycles %0d to %0d) is next to the age tick at %0d",
                        i, earliest, latest, tick));
      end

      // Compare with every slot
      best = -1;
      best_score = 0;
      free = -1;
      foreach (far_slot[s]) far_slot[s] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (!model_slots[s].valid || model_slots[s].age >= int'(match[31:24])) begin
          if (free < 0) free = s;
          continue;
        end
        time_error = magnitude(((int'(burst.start) - model_slots[s].last) & 16'h3FFF)
                               - model_slots[s].pri);
        pri_error = magnitude(int'(burst.pri) - model_slots[s].pri);
        if (pri_error > int'(match[15:8])
            || magnitude(int'(burst.width) - model_slots[s].width) > int'(match[19:16])
            || magnitude(int'(burst.amp) - model_slots[s].amp) > int'(match[23:20])) begin
          continue;
        end
        if (time_error > int'(match[7:0])) begin
          far_slot[s] = 1'b1;
          continue;
        end
        if (best < 0 || time_error + pri_error < best_score) begin
          best = s;
          best_score = time_error + pri_error;
        end
      end

      // Slots that only the time window kept from a burst that matched nothing
      if (best < 0) begin
        foreach (far_slot[s]) model_far_slot[s] |= far_slot[s];
      end

      // Update
      if (best >= 0) begin
        chosen = best;
        if (model_slots[chosen].hops < 63) model_slots[chosen].hops++;
      end else if (free >= 0) begin
        chosen = free;
        if (model_slots[chosen].valid) model_stale_loads++;
        model_slots[chosen].valid = 1'b1;
        model_slots[chosen].hops = 1;
      end else begin
        model_dropped++;
        continue;
      end
      model_slots[chosen].last = int'(burst.last);
      model_slots[chosen].pri = int'(burst.pri);
      model_slots[chosen].width = int'(burst.width);
      model_slots[chosen].amp = int'(burst.amp);
      model_slots[chosen].age = 0;
      if (model_slots[chosen].hops >= int'(confirm[21:16])) begin
        model_hops.push_back('{earliest: earliest + 5, latest: latest + 8, bin: int'(burst.bin)});
      end
    end
  endfunction

  // Epoch changes up to a cycle, each with the clear of the next epoch's bit
  function automatic void model_epochs(input logic [31:0] confirm, input logic [31:0] channel,
                                       input logic [31:0] channel_2, input longint horizon,
                                       inout int frame, inout int epoch);
    int length;
    int next_epoch;
    length = (confirm[15:0] == 16'h0) ? 1 : int'(confirm[15:0]);
    while (longint'(frame + 1) * FRAME_LENGTH <= horizon) begin
      frame++;
      next_epoch = (frame / length) % 64;
      if (next_epoch == epoch) continue;
      epoch = next_epoch;
      model_pending = 0;
      model_pending_2 = 0;
      for (int bin = 0; bin < BINS; bin++) begin
        if (model_history[bin][(epoch + 1) % 64]) begin
          model_history[bin][(epoch + 1) % 64] = 1'b0;
          model_cleared_bits++;
          if (in_range(bin, channel)) begin
            model_count--;
            model_pending++;
          end
          if (in_range(bin, channel_2)) begin
            model_count_2--;
            model_pending_2++;
          end
        end
      end
      model_cleared_inside += model_pending;
      model_cleared_inside_2 += model_pending_2;
    end
  endfunction

  function automatic longint next_epoch_change(input logic [31:0] confirm, input int frame);
    int length;
    length = (confirm[15:0] == 16'h0) ? 1 : int'(confirm[15:0]);
    return longint'((frame / length + 1) * length) * FRAME_LENGTH;
  endfunction

  function automatic void model_confirmer(input logic [31:0] confirm, input logic [31:0] channel,
                                          input logic [31:0] channel_2,
                                          input logic [31:0] threshold, input longint horizon);
    int frame;
    int epoch;
    int bin;
    longint change;
    bit first;
    bit second;
    bit reached;
    bit reached_2;
    frame = 0;
    epoch = 0;
    foreach (model_history[i]) model_history[i] = 64'h0;
    model_count = 0;
    model_count_2 = 0;
    model_confirmations = 0;
    model_cleared_bits = 0;
    model_reached = 0;
    model_reached_2 = 0;
    model_reached_both = 0;
    model_shared_hops = 0;
    model_outside_hops = 0;
    model_hops_in_clear = 0;
    model_cleared_inside = 0;
    model_cleared_inside_2 = 0;
    model_pending = 0;
    model_pending_2 = 0;
    foreach (model_hops[i]) begin
      model_epochs(confirm, channel, channel_2, model_hops[i].earliest - TIMING_GUARD, frame, epoch);
      change = next_epoch_change(confirm, frame);
      if (change <= model_hops[i].latest + TIMING_GUARD) begin
        error($sformatf("the hop for bin %0d (cycles %0d to %0d) is next to the epoch change at %0d",
                        model_hops[i].bin, model_hops[i].earliest, model_hops[i].latest, change));
      end
      bin = model_hops[i].bin;
      if (model_history[bin][epoch]) continue;
      model_history[bin][epoch] = 1'b1;
      first = in_range(bin, channel);
      second = in_range(bin, channel_2);
      if ((first && reach_is_open(model_count, model_pending, threshold))
          || (second && reach_is_open(model_count_2, model_pending_2, threshold))) begin
        error($sformatf("the hop for bin %0d may come before or after the clear's falls, %s",
                        bin, "which decides whether a count reaches the threshold"));
      end
      if ((first && model_pending > 0) || (second && model_pending_2 > 0)) model_hops_in_clear++;
      if (first && second) model_shared_hops++;
      if (!first && !second) model_outside_hops++;
      reached = 1'b0;
      reached_2 = 1'b0;
      if (first) begin
        model_count++;
        reached = model_count == int'(threshold[16:0]);
      end
      if (second) begin
        model_count_2++;
        reached_2 = model_count_2 == int'(threshold[16:0]);
      end
      if (reached || reached_2) model_confirmations++;
      model_reached += reached;
      model_reached_2 += reached_2;
      model_reached_both += reached && reached_2;
    end
    model_epochs(confirm, channel, channel_2, horizon, frame, epoch);
  endfunction

  // Matcher: trains through every slot, age ticks and the visit history

  localparam logic [31:0] MATCHER_DETECT = 32'h0201_F4A0;
  localparam logic [31:0] MATCHER_BURST = 32'h0000_2003;
  localparam logic [31:0] MATCHER_MATCH = 32'h01FF_FFFF;
  localparam logic [31:0] MATCHER_CONFIRM = 32'h0002_0002;
  localparam logic [31:0] MATCHER_CHANNEL = 32'h02BC_018B;
  localparam logic [31:0] MATCHER_THRESHOLD = 32'h0000_0009;
  localparam int MATCHER_FRAMES = 84;
  localparam int MATCHER_PROBE_FRAME = 82;
  localparam int MATCHER_PROBE_BIN = 400;

  // reg_rst_n cuts off a visit history read, and a register read follows
  // as soon as the port is out of reset. The dropped read may still be
  // served, but only for its own word, so a later read of the word's other
  // part must return that word's part.
  task automatic history_read_across_port_reset(input int bin, input logic [63:0] word);
    bit acknowledged;
    real length_ns;

    length_ns = 8.0 * ((reg_period_ns > clk_period_ns) ? reg_period_ns : clk_period_ns);
    context_text = "history read across a port reset: ";
    acknowledged = 1'b0;
    @(negedge reg_clk);
    fork
      begin
        #(6.0 * reg_period_ns * 1ns);
        pulse_resets(1'b0, 1'b1, length_ns);
      end
      begin
        raise_request(1'b0, HISTORY_WINDOW + 16'(2 * bin), 32'h0);
        forever begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1) begin
            acknowledged = 1'b1;
            release_after_ack();
            acks_taken++;
            access_count++;
            break;
          end
          if (resets_low) begin
            reg_req = 1'b0;
            break;
          end
        end
      end
    join
    reg_check(ADDRESS_ID, EXPECTED_ID, '1, "ID read after the reset");
    wait_clk(1000);
    reg_check(HISTORY_WINDOW + 16'(2 * bin + 1), word[63:32], '1, "part 1 after the dropped read");
    reg_check(ADDRESS_CONTROL, 32'h1, '1, "CONTROL after reg_rst_n");
    context_text = "";
    if (acknowledged) $display("note: the history read was served before the reset");
  endtask

  // Both pins at their minimum length, then the bench as after power-on.
  // The error count carries over, so the run fails on either part.
  task automatic restart_run();
    check_ack_balance();
    case_running = 1'b0;
    stream_mode = STREAM_IDLE;
    wait_reg_clk(4);
    pulse_resets(1'b1, 1'b1, RESET_NS);
    wait_reg_clk(8);
    wait_clk(8);
    outputs_quiet = 1'b1;
    context_text = "";

    // Stream and output watch
    stream_line = 0;
    prelude_done = 1'b0;
    samples_started = 1'b0;
    first_sample_edge = 0;
    seen_reports.delete();
    report_cycles.delete();
    foreach (seen_bins[bin]) seen_bins[bin] = 1'b0;
    confirmations_seen = 0;
    reports_recorded = 1'b0;

    // Port counts, balanced above
    acks_seen = 0;
    acks_taken = 0;
    acks_dropped = 0;

    // Back-end model
    foreach (model_slots[s]) model_slots[s] = '{default: 0};
    foreach (model_far_slot[s]) model_far_slot[s] = 1'b0;
    foreach (model_history[bin]) model_history[bin] = 64'h0;
    model_hops.delete();
    model_count = 0;
    model_count_2 = 0;
    model_confirmations = 0;
    model_dropped = 0;
    model_cleared_bits = 0;
    model_stale_loads = 0;
    model_reached = 0;
    model_reached_2 = 0;
    model_reached_both = 0;
    model_shared_hops = 0;
    model_outside_hops = 0;
    model_hops_in_clear = 0;
    model_cleared_inside = 0;
    model_cleared_inside_2 = 0;
    model_pending = 0;
    model_pending_2 = 0;
  endtask

  task automatic run_matcher();
    int group[$];
    int train[$];
    logic [63:0] word;
    longint end_cycle;
    int far_slots;
    int reported_bins;

    start_watchdog(1.0e6);
    start_clocks();
    power_on_reset();
    load_tables("");
    reg_write(ADDRESS_DETECT, MATCHER_DETECT);
    reg_write(ADDRESS_BURST, MATCHER_BURST);
    reg_write(ADDRESS_MATCH, MATCHER_MATCH);
    reg_write(ADDRESS_CONFIRM, MATCHER_CONFIRM);
    reg_write(ADDRESS_CHANNEL, MATCHER_CHANNEL);
    reg_write(ADDRESS_CONFIRM_THRESHOLD, MATCHER_THRESHOLD);

    // Ten carriers pulse in frames 7 and 9. Nearly every burst that they and
    // their neighbours close starts before the last pulse of each slot loaded
    // ahead of it. With the widest tolerances only the time window then
    // keeps the burst from those slots, so the bursts fill all slots and the
    // rest are dropped. Those slots age out at the tick of frame 64. A train
    // at bin 400 then closes bursts in frames 67, 73 and 79, whose later ones
    // match and hop in epochs of two frames.
    synth_noise(MATCHER_FRAMES, 40.0, 32'h2545_F491);
    group = '{100, 170, 240, 310, 380, 450, 520, 590, 660, 730};
    train = '{400};
    synth_pulse(6, group, 100.0);
    synth_pulse(8, group, 100.0);
    for (int centre = 61; centre <= 73; centre += 6) begin
      synth_pulse(centre, train, 150.0);
      synth_pulse(centre + 2, train, 150.0);
    end
    synth_words();

    reports_recorded = 1'b1;
    set_run(1'b1);
    wait_clk(20);
    case_running = 1'b1;
    stream_line = 0;
    stream_mode = STREAM_SAMPLES;
    while (!samples_started) @(posedge clk);

    // Every hop is done by frame 81
    wait_edge(first_sample_edge + longint'(MATCHER_PROBE_FRAME) * FRAME_LENGTH + 2);
    model_matcher(MATCHER_MATCH, MATCHER_CONFIRM);
    model_confirmer(MATCHER_CONFIRM, MATCHER_CHANNEL, RESET_CHANNEL_2, MATCHER_THRESHOLD,
                    longint'(MATCHER_PROBE_FRAME) * FRAME_LENGTH);
    history_read_across_port_reset(MATCHER_PROBE_BIN, model_history[MATCHER_PROBE_BIN]);
    wait_edge(samples_end_edge());
    end_cycle = clk_edge - first_sample_edge;
    model_matcher(MATCHER_MATCH, MATCHER_CONFIRM);
    model_confirmer(MATCHER_CONFIRM, MATCHER_CHANNEL, RESET_CHANNEL_2, MATCHER_THRESHOLD, end_cycle);
    $display("%0d reports, %0d hops, %0d dropped, %0d stale slots loaded, count %0d, %0d %s",
             seen_reports.size(), model_hops.size(), model_dropped, model_stale_loads, model_count,
             model_confirmations, "confirmations");

    // The stimulus must still reach what this run is for
    far_slots = 0;
    foreach (model_far_slot[s]) far_slots += model_far_slot[s];
    if (far_slots != SLOTS) begin
      error($sformatf("only %0d of %0d slots met a burst that their time window alone refused",
                      far_slots, SLOTS));
    end
    if (model_dropped == 0) error("no burst was dropped");
    if (model_stale_loads == 0) error("no stale slot was loaded");
    if (model_hops.size() == 0) error("no hop");
    if (model_confirmations == 0) error("the threshold was never reached");
    if (model_cleared_bits != 0) error("the epoch clear met a set bit, whose timing is open");
    if (model_history[MATCHER_PROBE_BIN][63:32] == model_history[0][63:32]) begin
      error("the probed bin's history does not differ from bin 0's");
    end

    // Registers and the visit history against the model
    reg_check(ADDRESS_HOPS, 32'(model_hops.size()), '1, "HOPS");
    reg_check(ADDRESS_DROPPED_BURSTS, 32'(model_dropped), '1, "DROPPED_BURSTS");
    reg_check(ADDRESS_CONFIRM_COUNT, 32'(model_count), '1, "CONFIRM_COUNT");
    reg_check(ADDRESS_CONFIRM_COUNT_2, 32'(model_count_2), '1, "CONFIRM_COUNT_2");
    reg_check(ADDRESS_CONFIRMATIONS, 32'(model_confirmations), '1, "CONFIRMATIONS");
    reg_check(ADDRESS_STATUS, (model_confirmations > 0) ? STATUS_CONFIRMED : 32'h0, '1, "STATUS");
    reg_check(ADDRESS_LOG_OVERFLOWS, 32'h0, '1, "LOG_OVERFLOWS");
    reg_check(ADDRESS_LOG_POINTERS, {5'd0, 11'(seen_reports.size()), 5'd0, 11'(seen_reports.size())},
              '1, "LOG_POINTERS");
    if (confirmations_seen != model_confirmations) begin
      error($sformatf("radar_confirmed pulsed %0d times, expected %0d", confirmations_seen,
                      model_confirmations));
    end
    reported_bins = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (!seen_bins[bin] && bin % 16 != 5) continue;
      reported_bins += seen_bins[bin];
      read_wide(HISTORY_WINDOW + 16'(2 * bin), bin % 2 == 1, word);
      if (word !== model_history[bin]) begin
        error($sformatf("visit history of bin %0d reads %h, expected %h", bin, word,
                        model_history[bin]));
      end
    end
    $display("visit history of %0d reported bins and every sixteenth other bin checked",
             reported_bins);

    // The sign-off takes twelve runs at most, so the channels checks follow
    // here on a freshly reset block
    restart_run();
    $display("matcher part done with %0d errors, channels part follows", error_count);
    channels_checks();
    finish_run();
  endtask

  // Channels: the second range beside the first

  localparam logic [31:0] CHANNELS_DETECT = 32'h0201_F4A0;
  localparam logic [31:0] CHANNELS_BURST = 32'h0000_1003;
  localparam logic [31:0] CHANNELS_MATCH = 32'h01FF_FFFF;
  localparam logic [31:0] CHANNELS_CONFIRM = 32'h0001_0001;
  localparam real CHANNELS_RMS = 70.0;
  localparam real CHANNELS_AMPLITUDE = 35.0;
  localparam int CHANNELS_PULSE_LENGTH = 8192;

  // Counts held at 0: see hold_at_zero_checks
  localparam int HOLD_EPOCH = 18;
  localparam int HOLD_FRAME = HOLD_EPOCH + 63;
  localparam int HOLD_LOW = 902;
  localparam int HOLD_HIGH = 1023;
  localparam logic [31:0] HOLD_RANGE = {6'd0, 10'(HOLD_HIGH), 6'd0, 10'(HOLD_LOW)};

  logic [31:0] segment_channel;
  logic [31:0] segment_channel_2;
  logic [31:0] segment_threshold;
  int segment_carriers[BINS];
  int reached_at_clear;
  int reached_2_at_clear;

  task automatic wait_frame(input int frame);
    wait_edge(first_sample_edge + longint'(frame) * FRAME_LENGTH);
  endtask

  task automatic new_segment(input int frames);
    foreach (segment_carriers[bin]) segment_carriers[bin] = 0;
    synth_flat(frames, CHANNELS_RMS);
  endtask

  // A pulse of three frames, detected from its centre frame on, so that its
  // burst closes three frames later and hops in the frame after that
  task automatic add_pulse(input int centre_frame, input int carriers[$], input bit spread = 1'b0);
    synth_pulse(centre_frame, carriers, CHANNELS_AMPLITUDE, CHANNELS_PULSE_LENGTH, spread);
    foreach (carriers[i]) segment_carriers[carriers[i]]++;
  endtask

  task automatic start_segment(input logic [31:0] channel, input bit write_second,
                               input logic [31:0] channel_2, input logic [31:0] threshold);
    segment_channel = channel;
    segment_channel_2 = channel_2;
    segment_threshold = threshold;
    reg_write(ADDRESS_CHANNEL, channel);
    reg_write(ADDRESS_CONFIRM_THRESHOLD, threshold);
    if (write_second) begin
      reg_write(ADDRESS_CHANNEL_2, channel_2);
      reg_check(ADDRESS_CHANNEL_2, channel_2, '1, "CHANNEL_2 written while stopped");
    end
    synth_words();
    seen_reports.delete();
    report_cycles.delete();
    foreach (seen_bins[bin]) seen_bins[bin] = 1'b0;
    confirmations_seen = 0;
    samples_started = 1'b0;
    reached_at_clear = 0;
    reached_2_at_clear = 0;

    set_run(1'b1);
    reg_check(ADDRESS_CONFIRM_COUNT, 32'h0, '1, "CONFIRM_COUNT after the start");
    reg_check(ADDRESS_CONFIRM_COUNT_2, 32'h0, '1, "CONFIRM_COUNT_2 after the start");
    reg_check(ADDRESS_CHANNEL_2, channel_2, '1, "CHANNEL_2 after the start");
    wait_clk(20);
    case_running = 1'b1;
    stream_line = 0;
    stream_mode = STREAM_SAMPLES;
    while (!samples_started) @(posedge clk);
  endtask

  task automatic stop_segment();
    set_run(1'b0);
    case_running = 1'b0;
    stream_mode = STREAM_IDLE;
    wait_clk(FRAME_LENGTH);
  endtask

  // Both counts and the visit history words of every reported bin and every
  // sixteenth other bin. Nothing may change while they are read.
  task automatic check_channel_history();
    logic [31:0] count_before;
    logic [31:0] count_2_before;
    logic [31:0] count_after;
    logic [31:0] count_2_after;
    logic [63:0] word;
    int set_bits;
    int set_bits_2;
    reg_read(ADDRESS_CONFIRM_COUNT, count_before);
    reg_read(ADDRESS_CONFIRM_COUNT_2, count_2_before);
    set_bits = 0;
    set_bits_2 = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (!seen_bins[bin] && bin % 16 != 5) continue;
      // In the overlapping part the bins of HOLD_RANGE lie outside both
      // ranges and take too long to read in full; hold_at_zero_checks reads
      // them all
      if (history_skips_hold && in_range(bin, HOLD_RANGE) && !in_range(bin, segment_channel)
          && !in_range(bin, segment_channel_2) && bin % 16 != 5) continue;
      read_wide(HISTORY_WINDOW + 16'(2 * bin), bin % 2 == 1, word);
      if (word !== model_history[bin]) begin
        error($sformatf("visit history of bin %0d reads %h, expected %h", bin, word,
                        model_history[bin]));
      end
      if (in_range(bin, segment_channel)) set_bits += $countones(word);
      if (in_range(bin, segment_channel_2)) set_bits_2 += $countones(word);
    end
    reg_read(ADDRESS_CONFIRM_COUNT, count_after);
    reg_read(ADDRESS_CONFIRM_COUNT_2, count_2_after);
    if (count_after != count_before || count_2_after != count_2_before) begin
      error($sformatf("the counts moved from %0d and %0d to %0d and %0d while the history was read",
                      count_before, count_2_before, count_after, count_2_after));
    end
    if (int'(count_after) != set_bits) begin
      error($sformatf("%0d visit bits set inside CHANNEL, CONFIRM_COUNT is %0d", set_bits,
                      count_after));
    end
    if (int'(count_2_after) != set_bits_2) begin
      error($sformatf("%0d visit bits set inside CHANNEL_2, CONFIRM_COUNT_2 is %0d", set_bits_2,
                      count_2_after));
    end
    if (count_after != 32'(model_count)) begin
      error($sformatf("CONFIRM_COUNT reads %0d, expected %0d", count_after, model_count));
    end
    if (count_2_after != 32'(model_count_2)) begin
      error($sformatf("CONFIRM_COUNT_2 reads %0d, expected %0d", count_2_after, model_count_2));
    end
  endtask

  // The model up to now against the registers and radar_confirmed. A STATUS
  // bit is expected when its count has reached the threshold since the
  // bench last cleared it.
  task automatic check_segment(input string what, input bit with_history);
    longint horizon;
    logic [31:0] status;
    horizon = clk_edge - first_sample_edge;
    model_matcher(CHANNELS_MATCH, CHANNELS_CONFIRM);
    model_confirmer(CHANNELS_CONFIRM, segment_channel, segment_channel_2, segment_threshold,
                    horizon);
    $display("%s at frame %0d: %0d hops, counts %0d and %0d, %0d and %0d reached, %0d %s", what,
             horizon / FRAME_LENGTH, model_hops.size(), model_count, model_count_2, model_reached,
             model_reached_2, model_confirmations, "confirmations");
    foreach (model_hops[i]) begin
      if (model_hops[i].latest + TIMING_GUARD > horizon) begin
        error($sformatf("%s: the check at cycle %0d meets the hop for bin %0d (cycles %0d to %0d)",
                        what, horizon, model_hops[i].bin, model_hops[i].earliest,
                        model_hops[i].latest));
      end
    end

    context_text = {what, ": "};
    status = 32'h0;
    if (model_reached > reached_at_clear) status |= STATUS_CONFIRMED;
    if (model_reached_2 > reached_2_at_clear) status |= STATUS_CONFIRMED_2;
    reg_check(ADDRESS_STATUS, status, STATUS_STICKY, "STATUS");
    reg_check(ADDRESS_HOPS, 32'(model_hops.size()), '1, "HOPS");
    reg_check(ADDRESS_DROPPED_BURSTS, 32'(model_dropped), '1, "DROPPED_BURSTS");
    reg_check(ADDRESS_CONFIRMATIONS, 32'(model_confirmations), '1, "CONFIRMATIONS");
    if (confirmations_seen != model_confirmations) begin
      error($sformatf("radar_confirmed pulsed %0d times, expected %0d", confirmations_seen,
                      model_confirmations));
    end
    if (with_history) begin
      check_channel_history();
    end else begin
      reg_check(ADDRESS_CONFIRM_COUNT, 32'(model_count), '1, "CONFIRM_COUNT");
      reg_check(ADDRESS_CONFIRM_COUNT_2, 32'(model_count_2), '1, "CONFIRM_COUNT_2");
    end
    context_text = "";
  endtask

  // Every carrier must report once per pulse and no other bin may report,
  // or the segment no longer makes the hops it was planned for
  function automatic void check_carriers(input string what);
    report_t burst;
    int reports[BINS];
    foreach (reports[bin]) reports[bin] = 0;
    foreach (seen_reports[i]) begin
      burst = report_t'(seen_reports[i]);
      reports[burst.bin]++;
    end
    foreach (reports[bin]) begin
      if (reports[bin] != segment_carriers[bin]) begin
        error($sformatf("%s: bin %0d reported %0d times for %0d pulses of its carrier", what, bin,
                        reports[bin], segment_carriers[bin]));
      end
    end
  endfunction

  // Counts held at 0
  //
  // In the overlapping part, the bins of HOLD_RANGE, outside both ranges, set
  // their bits of epoch HOLD_EPOCH, and the even bins 560 to 590 (the rise
  // group, inside CHANNEL_2 alone) raise the second count in the epoch after.
  // Run is cleared just after frame HOLD_FRAME starts, while the clear of
  // epoch HOLD_EPOCH's column is under way, and both ranges are written to
  // HOLD_RANGE at once. The clear then lowers each count for every set bit
  // that it has still to clear in HOLD_RANGE, many more than the count
  // holds, so each must end at 0. The order of the clear is free, so every
  // bin of HOLD_RANGE whose hop can be placed in an epoch has a bit to clear,
  // and the run works out from its own timing how many the clear has left
  // at the least.

  bit history_skips_hold = 1'b0;
  int hold_bins[$];
  int hold_early_bins[$];
  int hold_skipped_bins[$];
  int hold_rise_bins[$] = '{560, 562, 564, 566, 568, 570, 572, 574, 576, 578, 580, 582, 584, 586, 588,
                            590};

  // Cycles from the start of the frame after the one in which a lone burst
  // closes to the earliest cycle of its hop: the report leaves 2047 + 94 + 2m
  // cycles after that frame's start and model_matcher places the hop from 0
  // to 6 cycles after it.
  function automatic int hop_offset(input int bin);
    return REPORT_DELAY - 1 + 2 * bit_reverse(bin, 10);
  endfunction

  // The bins of HOLD_RANGE whose hop comes well inside the frame after the
  // close are pulsed four frames ahead of HOLD_EPOCH, those whose hop passes
  // into the frame after that one frame earlier still, and those whose hop
  // comes within TIMING_GUARD of a frame's start (output positions 955 to
  // 997), which no epoch can be counted on for, are left without a pulse.
  function automatic void hold_plan(output int on_time[$], output int early[$], output int skipped[$]);
    int offset;
    on_time.delete();
    early.delete();
    skipped.delete();
    for (int bin = HOLD_LOW; bin <= HOLD_HIGH; bin++) begin
      offset = hop_offset(bin);
      if (offset + 6 + TIMING_GUARD <= FRAME_LENGTH) on_time.push_back(bin);
      else if (offset - TIMING_GUARD > FRAME_LENGTH) early.push_back(bin);
      else skipped.push_back(bin);
    end
  endfunction

  // CONFIRM_COUNT_2 read back to back through one frame in which hops raise
  // it. Each read returns a value that the count held during the access, so
  // it must count at least the rises that came TIMING_GUARD cycles before
  // the read was raised (a rise follows its hop by a few cycles) and at most
  // those whose hop came before its acknowledge, and no read may fall below
  // the one before it.
  typedef struct {
    longint raised;
    longint acked;
    int value;
  } timed_read_t;

  task automatic read_count_2_through_hops(input int frame);
    timed_read_t reads[$];
    longint raised;
    longint start;
    longint finish;
    logic [31:0] value;
    longint rises_earliest[$];
    longint rises_latest[$];
    bit set_here[BINS];
    int final_count;
    int base;
    int low;
    int high;
    int between;
    int previous;
    int errors_before;

    foreach (hold_rise_bins[i]) begin
      if (hop_offset(hold_rise_bins[i]) + 6 + TIMING_GUARD > FRAME_LENGTH) begin
        error($sformatf("rise group: the hop of bin %0d comes next to a frame's start",
                        hold_rise_bins[i]));
      end
    end
    start = longint'(frame) * FRAME_LENGTH;
    finish = start + FRAME_LENGTH;
    wait_frame(frame);
    while (clk_edge - first_sample_edge < finish) begin
      raised = clk_edge - first_sample_edge;
      reg_read(ADDRESS_CONFIRM_COUNT_2, value);
      reads.push_back('{raised: raised, acked: clk_edge - first_sample_edge, value: int'(value)});
    end

    // The rises of that frame, from the model
    errors_before = error_count;
    context_text = "CONFIRM_COUNT_2 read while hops raise it: ";
    model_matcher(CHANNELS_MATCH, CHANNELS_CONFIRM);
    model_confirmer(CHANNELS_CONFIRM, segment_channel, segment_channel_2, segment_threshold, finish);
    foreach (set_here[bin]) set_here[bin] = 1'b0;
    foreach (model_hops[i]) begin
      if (model_hops[i].earliest < start || model_hops[i].earliest >= finish) continue;
      if (model_hops[i].latest + TIMING_GUARD >= finish) begin
        error($sformatf("the hop for bin %0d comes at the end of frame %0d", model_hops[i].bin, frame));
      end
      if (!in_range(model_hops[i].bin, segment_channel_2) || set_here[model_hops[i].bin]) continue;
      set_here[model_hops[i].bin] = 1'b1;
      rises_earliest.push_back(model_hops[i].earliest);
      rises_latest.push_back(model_hops[i].latest);
    end
    final_count = model_count_2;
    base = final_count - rises_earliest.size();
    if (rises_earliest.size() != hold_rise_bins.size()) begin
      error($sformatf("%0d rises in frame %0d, planned %0d", rises_earliest.size(), frame,
                      hold_rise_bins.size()));
    end

    previous = base;
    between = 0;
    foreach (reads[r]) begin
      low = base;
      high = base;
      foreach (rises_earliest[i]) begin
        if (rises_latest[i] + TIMING_GUARD <= reads[r].raised) low++;
        if (rises_earliest[i] <= reads[r].acked) high++;
      end
      if (reads[r].value < low || reads[r].value > high || reads[r].value < previous) begin
        error($sformatf("read %0d (cycles %0d to %0d) returns %0d, expected %0d to %0d and at least %0d",
                        r, reads[r].raised, reads[r].acked, reads[r].value, low, high, previous));
      end
      if (reads[r].value > base && reads[r].value < final_count) between++;
      previous = reads[r].value;
    end
    if (between == 0) error("no read came while the hops raised the count");
    $display("%0d reads of CONFIRM_COUNT_2 through frame %0d: %0d rises from %0d to %0d, %0d reads %s",
             reads.size(), frame, rises_earliest.size(), base, final_count, between, "in between");
    $display("%s CONFIRM_COUNT_2 read while hops raise it",
             (error_count == errors_before) ? "PASS" : "FAIL");
    context_text = "";
  endtask

  // A count read while the clear lowers it after run is cleared: at most
  // its value at the stop, and never above the read before. A read above
  // the value at the stop can only be a count that went below 0 and wrapped.
  function automatic void check_held_read(input string name, input logic [31:0] value, input int at_stop,
                                          inout int previous, inout int between, inout int wrapped,
                                          inout int rose);
    if (int'(value) > at_stop) begin
      if (wrapped == 0) begin
        error($sformatf("%s reads 0x%05h, above %0d, its value at the stop: the count went below 0 %s",
                        name, value, at_stop, "and wrapped"));
      end
      wrapped++;
    end else if (int'(value) > previous) begin
      if (rose == 0) error($sformatf("%s rose from %0d to %0d with no hop", name, previous, value));
      rose++;
    end
    if (int'(value) > 0 && int'(value) < at_stop) between++;
    previous = int'(value);
  endfunction

  task automatic hold_at_zero_checks();
    longint change;
    longint written_2;
    longint written;
    int errors_before;
    int at_stop;
    int at_stop_2;
    int set_in_bank[4];
    int set_inside;
    int done;
    int left;
    int left_2;
    int planned;
    int reads;
    int reads_2;
    int previous;
    int previous_2;
    int between;
    int between_2;
    int wrapped;
    int wrapped_2;
    int rose;
    int rose_2;
    logic [31:0] value;
    logic [31:0] value_2;
    logic [63:0] word;
    string skipped;

    errors_before = error_count;
    context_text = "counts held at 0: ";
    change = first_sample_edge + longint'(HOLD_FRAME) * FRAME_LENGTH;
    if (clk_edge >= change - 100) error($sformatf("the checks before ran into frame %0d", HOLD_FRAME));

    // The model up to the start of frame HOLD_FRAME, before its clear. No set
    // bit of the column that it clears lies inside the old ranges, so the
    // counts cannot fall before the ranges are written.
    model_matcher(CHANNELS_MATCH, CHANNELS_CONFIRM);
    model_confirmer(CHANNELS_CONFIRM, segment_channel, segment_channel_2, segment_threshold,
                    longint'(HOLD_FRAME) * FRAME_LENGTH - 1);
    at_stop = model_count;
    at_stop_2 = model_count_2;
    foreach (set_in_bank[bank]) set_in_bank[bank] = 0;
    set_inside = 0;
    planned = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (!model_history[bin][HOLD_EPOCH]) continue;
      if (in_range(bin, segment_channel) || in_range(bin, segment_channel_2)) set_inside++;
      if (in_range(bin, HOLD_RANGE)) set_in_bank[bin % 4]++;
    end
    foreach (set_in_bank[bank]) planned += set_in_bank[bank];
    if (set_inside != 0 || planned != hold_bins.size() + hold_early_bins.size()) begin
      error($sformatf("epoch %0d holds %0d set bits inside the old ranges and %0d in bins %0d to %0d%s",
                      HOLD_EPOCH, set_inside, planned, HOLD_LOW, HOLD_HIGH,
                      $sformatf(", planned 0 and %0d", hold_bins.size() + hold_early_bins.size())));
    end

    // Run cleared just after the clear has started, then both ranges
    wait_edge(change);
    set_run(1'b0);
    reg_write(ADDRESS_CHANNEL_2, HOLD_RANGE);
    written_2 = clk_edge - change;
    reg_write(ADDRESS_CHANNEL, HOLD_RANGE);
    written = clk_edge - change;
    case_running = 1'b0;
    stream_mode = STREAM_IDLE;

    // Each bank reads and writes a word in two accesses at the least, so by
    // the acknowledge of a range write, t cycles after the clear could
    // start, it can have taken at most (t + 1) / 2 words and read one more.
    done = int'((written_2 + 1) / 2) + 1;
    left_2 = 0;
    foreach (set_in_bank[bank]) left_2 += (set_in_bank[bank] > done) ? set_in_bank[bank] - done : 0;
    done = int'((written + 1) / 2) + 1;
    left = 0;
    foreach (set_in_bank[bank]) left += (set_in_bank[bank] > done) ? set_in_bank[bank] - done : 0;
    skipped = "";
    foreach (hold_skipped_bins[i]) begin
      skipped = {skipped, (i == 0) ? "" : ", ", $sformatf("%0d", hold_skipped_bins[i])};
    end
    $display("counts held at 0: bins %0d to %0d, %0d set in epoch %0d and %0d without a pulse (%s)",
             HOLD_LOW, HOLD_HIGH, planned, HOLD_EPOCH, hold_skipped_bins.size(), skipped);
    $display("counts held at 0: run cleared as frame %0d starts, %s %0d and %0d cycles after its start",
             HOLD_FRAME, "CHANNEL_2 and CHANNEL written", written_2, written);
    $display("counts held at 0: the clear has at least %0d and %0d set bits of bins %0d to %0d %s",
             left_2, left, HOLD_LOW, HOLD_HIGH, "left (CHANNEL_2, CHANNEL)");
    if (left_2 <= at_stop_2 || left <= at_stop) begin
      error($sformatf("at least %0d and %0d set bits left against counts of %0d and %0d: %s",
                      left_2, left, at_stop_2, at_stop,
                      "the clear cannot be shown to take the counts below 0"));
    end

    // Both counts while the clear goes on, the second at every read and the
    // first at every fourth
    previous = at_stop;
    previous_2 = at_stop_2;
    between = 0;
    between_2 = 0;
    wrapped = 0;
    wrapped_2 = 0;
    rose = 0;
    rose_2 = 0;
    reads = 0;
    reads_2 = 0;
    while (clk_edge < change + FRAME_LENGTH) begin
      reg_read(ADDRESS_CONFIRM_COUNT_2, value_2);
      check_held_read("CONFIRM_COUNT_2", value_2, at_stop_2, previous_2, between_2, wrapped_2, rose_2);
      reads_2++;
      if (reads_2 % 4 == 0) begin
        reg_read(ADDRESS_CONFIRM_COUNT, value);
        check_held_read("CONFIRM_COUNT", value, at_stop, previous, between, wrapped, rose);
        reads++;
      end
    end
    if (wrapped > 1 || wrapped_2 > 1) begin
      error($sformatf("%0d of %0d reads of CONFIRM_COUNT and %0d of %0d of CONFIRM_COUNT_2 were wrapped",
                      wrapped, reads, wrapped_2, reads_2));
    end
    if (rose > 1 || rose_2 > 1) error($sformatf("the counts rose at %0d and %0d reads", rose, rose_2));

    // Once the clear is over: both counts 0, the column clear, the ranges taken
    reg_read(ADDRESS_CONFIRM_COUNT, value);
    reg_read(ADDRESS_CONFIRM_COUNT_2, value_2);
    if (value != 32'h0 || value_2 != 32'h0) begin
      error($sformatf("CONFIRM_COUNT reads 0x%05h and CONFIRM_COUNT_2 0x%05h once the clear is %s",
                      value, value_2, "over, expected 0 and 0"));
    end
    $display("counts held at 0: CONFIRM_COUNT %0d at the stop, %0d reads (%0d in between), %s",
             at_stop, reads, between, $sformatf("0x%05h at the end", value));
    $display("counts held at 0: CONFIRM_COUNT_2 %0d at the stop, %0d reads (%0d in between), %s",
             at_stop_2, reads_2, between_2, $sformatf("0x%05h at the end", value_2));
    reg_check(ADDRESS_FRAME, 32'(HOLD_FRAME), '1, "FRAME after the stop");
    reg_check(ADDRESS_CONTROL, 32'h0, '1, "CONTROL after the stop");
    reg_check(ADDRESS_CHANNEL, HOLD_RANGE, '1, "CHANNEL written after the stop");
    reg_check(ADDRESS_CHANNEL_2, HOLD_RANGE, '1, "CHANNEL_2 written after the stop");
    reg_check(ADDRESS_STATUS, 32'h0, STATUS_CONFIG_ERROR, "config_error after the range writes");
    model_confirmer(CHANNELS_CONFIRM, segment_channel, segment_channel_2, segment_threshold,
                    longint'(HOLD_FRAME) * FRAME_LENGTH);
    for (int bin = 0; bin < BINS; bin++) begin
      if (!in_range(bin, HOLD_RANGE) && bin % 16 != 5) continue;
      read_wide(HISTORY_WINDOW + 16'(2 * bin), bin % 2 == 1, word);
      if (word !== model_history[bin]) begin
        error($sformatf("visit history of bin %0d reads %h after the clear, expected %h", bin, word,
                        model_history[bin]));
      end
    end

    // and still 0 when read again
    reg_check(ADDRESS_CONFIRM_COUNT, 32'h0, '1, "CONFIRM_COUNT read again");
    reg_check(ADDRESS_CONFIRM_COUNT_2, 32'h0, '1, "CONFIRM_COUNT_2 read again");
    context_text = "";
    $display("%s counts held at 0 (%0d cycles, %0d errors)",
             (error_count == errors_before) ? "PASS" : "FAIL", clk_edge - change,
             error_count - errors_before);
  endtask

  task automatic channels_checks();
    int carriers[$];
    logic [31:0] refused;

    load_tables("");
    reg_write(ADDRESS_DETECT, CHANNELS_DETECT);
    reg_write(ADDRESS_BURST, CHANNELS_BURST);
    reg_write(ADDRESS_MATCH, CHANNELS_MATCH);
    reg_write(ADDRESS_CONFIRM, CHANNELS_CONFIRM);
    reports_recorded = 1'b1;

    // CHANNEL_2 never written: bins 300 to 700 count alone, threshold 4. The
    // end bins 0 and 1023 hop too, since the empty reset range would hold
    // them if one of its bounds were dropped.
    new_segment(26);
    carriers = '{0, 320, 500, 900, 1023};
    add_pulse(6, carriers);
    carriers = '{1, 340, 680, 1022};
    add_pulse(12, carriers);
    carriers = '{2, 320, 1021};
    add_pulse(18, carriers);
    start_segment(32'h02BC_012C, 1'b0, RESET_CHANNEL_2, 32'd4);
    wait_frame(24);
    check_segment("CHANNEL_2 at reset", 1'b1);
    check_carriers("CHANNEL_2 at reset");
    if (model_reached != 1) error("CHANNEL_2 at reset: the first count did not reach the threshold once");
    if (model_outside_hops == 0) error("CHANNEL_2 at reset: no hop outside CHANNEL");
    check_status_clear();
    stop_segment();

    // Disjoint ranges, bins 100 to 299 and 610 to 785, threshold 3. The
    // second count reaches it first, then the first; bins next to each bound
    // hop on both sides of it.
    new_segment(32);
    carriers = '{150, 450, 620, 700};
    add_pulse(6, carriers);
    carriers = '{99, 640, 786};
    add_pulse(12, carriers);
    carriers = '{100, 299, 609};
    add_pulse(18, carriers);
    carriers = '{300, 610, 785, 150};
    add_pulse(24, carriers);
    start_segment(32'h012B_0064, 1'b1, 32'h0311_0262, 32'd3);
    wait_frame(19);
    check_segment("second count alone", 1'b0);
    if (model_reached != 0 || model_reached_2 != 1) begin
      error("second count alone: the counts did not reach the threshold as planned");
    end
    reg_write(ADDRESS_STATUS, STATUS_CONFIRMED_2);
    reached_2_at_clear = model_reached_2;
    reg_check(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "STATUS after clearing confirmed_2");
    wait_frame(30);
    check_segment("first count alone", 1'b1);
    check_carriers("disjoint ranges");
    if (model_reached != 1 || model_reached_2 != 1 || model_reached_both != 0) begin
      error("first count alone: the counts did not reach the threshold as planned");
    end
    if (model_outside_hops == 0) error("disjoint ranges: no hop outside both ranges");

    // CHANNEL_2 is refused while running, taken while stopped, and the next
    // start clears the second count
    refused = 32'h0321_0194;
    reg_write(ADDRESS_STATUS, STATUS_CONFIG_ERROR);
    reg_write(ADDRESS_CHANNEL_2, refused);
    reg_check(ADDRESS_CHANNEL_2, segment_channel_2, '1, "CHANNEL_2 written while running");
    reg_check(ADDRESS_STATUS, STATUS_CONFIG_ERROR, STATUS_CONFIG_ERROR,
              "config_error after a CHANNEL_2 write while running");
    reg_check(ADDRESS_CONFIRM_COUNT_2, 32'(model_count_2), '1,
              "CONFIRM_COUNT_2 after a refused CHANNEL_2 write");
    check_status_clear();
    stop_segment();

    // Overlapping ranges, bins 201 to 521 and 404 to 801, threshold 3. Three
    // hops inside both take both counts to the threshold in one cycle.
    // With epochs of one frame the clear of frame 73 takes the first hops
    // back while bins 416 and 250 hop again, and that of frame 77 the
    // second group. The bins of HOLD_RANGE, outside both
    // ranges, hop in frame HOLD_EPOCH and those of the rise group inside
    // CHANNEL_2 alone in the frame after; see hold_at_zero_checks.
    new_segment(HOLD_FRAME + 1);
    carriers = '{416, 464, 512};
    add_pulse(6, carriers);
    carriers = '{250, 300, 521, 404, 700, 760, 100, 900, 200, 802};
    add_pulse(10, carriers);
    hold_plan(hold_bins, hold_early_bins, hold_skipped_bins);
    add_pulse(HOLD_EPOCH - 5, hold_early_bins);
    add_pulse(HOLD_EPOCH - 4, hold_bins, 1'b1);
    add_pulse(HOLD_EPOCH - 3, hold_rise_bins, 1'b1);
    carriers = '{201, 801, 522, 403};
    add_pulse(16, carriers);
    carriers = '{416, 250};
    add_pulse(69, carriers);
    history_skips_hold = 1'b1;
    start_segment(32'h0209_00C9, 1'b1, refused, 32'd3);
    wait_frame(11);
    check_segment("both counts at once", 1'b0);
    if (model_reached_both != 1 || model_confirmations != 1) begin
      error("both counts at once: the counts did not reach the threshold together");
    end

    // reg_rst_n leaves the second range, its count and confirmed_2 alone
    pulse_resets(1'b0, 1'b1, RESET_NS);
    reg_check(ADDRESS_CONTROL, 32'h1, '1, "CONTROL after reg_rst_n");
    reg_check(ADDRESS_CHANNEL_2, segment_channel_2, '1, "CHANNEL_2 after reg_rst_n");
    reg_check(ADDRESS_CONFIRM_COUNT_2, 32'(model_count_2), '1, "CONFIRM_COUNT_2 after reg_rst_n");
    reg_check(ADDRESS_STATUS, STATUS_CONFIRMED | STATUS_CONFIRMED_2, STATUS_STICKY,
              "STATUS after reg_rst_n");
    reg_write(ADDRESS_STATUS, 32'h0);
    reg_check(ADDRESS_STATUS, STATUS_CONFIRMED | STATUS_CONFIRMED_2, STATUS_STICKY,
              "STATUS after writing 0");
    reg_write(ADDRESS_STATUS, STATUS_CONFIRMED);
    reached_at_clear = model_reached;
    reg_check(ADDRESS_STATUS, STATUS_CONFIRMED_2, STATUS_STICKY, "STATUS after clearing confirmed");

    // The rise group raises the second count through frame HOLD_EPOCH + 1
    read_count_2_through_hops(HOLD_EPOCH + 1);

    wait_frame(22);
    check_segment("overlapping ranges", 1'b1);
    if (model_shared_hops < 5 || model_outside_hops == 0) begin
      error("overlapping ranges: too few hops inside both ranges or outside them");
    end
    wait_frame(74);
    check_segment("first hops cleared", 1'b1);
    if (model_cleared_inside != 3 || model_cleared_inside_2 != 3 || model_hops_in_clear != 2) begin
      error("first hops cleared: the clear did not meet the hops as planned");
    end
    wait_frame(78);
    check_segment("second hops cleared", 1'b1);
    check_carriers("overlapping ranges");
    if (model_cleared_inside != 7 || model_cleared_inside_2 != 7 || model_reached_both != 1) begin
      error("second hops cleared: the clear did not meet the hops as planned");
    end

    // Run cleared in frame HOLD_FRAME while its clear is under way, and both
    // ranges written: the counts must hold at 0
    hold_at_zero_checks();
    history_skips_hold = 1'b0;

    // rst_n resets the second range, its count and confirmed_2
    case_running = 1'b0;
    pulse_resets(1'b1, 1'b0, RESET_NS);
    reg_check(ADDRESS_CONTROL, 32'h0, '1, "CONTROL after rst_n");
    reg_check(ADDRESS_STATUS, 32'h0, '1, "STATUS after rst_n");
    reg_check(ADDRESS_CHANNEL_2, RESET_CHANNEL_2, '1, "CHANNEL_2 after rst_n");
    reg_check(ADDRESS_CONFIRM_COUNT, 32'h0, '1, "CONFIRM_COUNT after rst_n");
    reg_check(ADDRESS_CONFIRM_COUNT_2, 32'h0, '1, "CONFIRM_COUNT_2 after rst_n");
  endtask

  // Kept for debugging. The design file runs these checks inside matcher.
  task automatic run_channels();
    start_watchdog(1.0e6);
    start_clocks();
    power_on_reset();
    channels_checks();
    finish_run();
  endtask

  // Main

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    s_axis_tdata = 16'h0;
    s_axis_tuser = 1'b0;
    s_axis_tvalid = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;

    error_count = 0;
    context_text = "";
    release_request = 1'b0;
    release_time = 0.0;
    clk_edge = 0;
    watch_edge = 0;
    reg_edge = 0;
    stream_mode = STREAM_IDLE;
    stream_line = 0;
    prelude_done = 1'b0;
    samples_started = 1'b0;
    first_sample_edge = 0;
    noise_gap_cycles = 0;
    outputs_watched = 1'b0;
    outputs_quiet = 1'b1;
    case_running = 1'b0;
    previous_tvalid = 1'b0;
    previous_confirmed = 1'b0;
    confirmations_seen = 0;
    reports_matched = 0;
    reports_total = 0;
    latency_min = 0;
    latency_max = 0;
    bin_interval_max = 0.0;
    previous_report_edge = 0;
    previous_report_bin = 0;
    foreach (seen_bins[i]) seen_bins[i] = 1'b0;
    port_watched = 1'b0;
    previous_ack = 1'b0;
    acks_seen = 0;
    acks_taken = 0;
    acks_dropped = 0;
    access_count = 0;
    resets_low = 1'b0;
    reset_seen = 1'b0;
    reset_fall_edge = 0;
    reset_rise_edge = 0;
    run_set = 1'b0;
    settings_written = 1'b0;
    reports_recorded = 1'b0;
    random_state = 32'h1;
    reference_stages = 11;
    flat_ready = 1'b0;

    trace_accesses = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.694;
    if (test_name == "workload" || test_name.substr(0, 5) == "reset_") reg_period_ns = 4.0;
    else reg_period_ns = 1.0;
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    $display("run %s: clk %0.3f ns, reg_clk %0.3f ns", test_name, clk_period_ns, reg_period_ns);

    case (test_name)
      "workload", "tones", "blanking", "overflow", "confirmer", "startup": run_case(test_name);
      "registers": run_registers();
      "reset_core": run_resets(RESET_CORE);
      "reset_port": run_resets(RESET_PORT);
      "reset_both": run_resets(RESET_BOTH);
      "spectrum": run_spectrum();
      "matcher": run_matcher();
      "channels": run_channels();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
