// Scan shift of the routed netlist through all 16 chains at once
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic radar_confirmed;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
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

  // Both clocks at the shift rate, in phase
  always #(SHIFT_PERIOD / 2.0 * 1ns) begin
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  // Settings
  int chain_length [CHAINS];
  int cycles;
  int unsigned seed;
  bit settings_ok = 1'b1;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SETTING missing +cycles");
      settings_ok = 1'b0;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), chain_length[chain])) begin
        $display("SETTING missing +length_%0d", chain);
        settings_ok = 1'b0;
      end else if (chain_length[chain] < 1 || chain_length[chain] >= cycles) begin
        $display("SETTING length_%0d = %0d out of range for %0d cycles", chain, chain_length[chain], cycles);
        settings_ok = 1'b0;
      end
    end
    if (cycles > MAX_CYCLES || cycles < 1) begin
      $display("SETTING cycles = %0d out of range (1 to %0d)", cycles, MAX_CYCLES);
      settings_ok = 1'b0;
    end
  end

  // Pattern
  function automatic int unsigned xorshift(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [CHAINS-1:0] applied [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];

  function automatic string stream(input int chain, input bit outputs);
    string text = "";
    logic value;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      value = outputs ? observed[cycle][chain] : applied[cycle][chain];
      text = {text, value === 1'b1 ? "1" : value === 1'b0 ? "0" : "x"};
    end
    return text;
  endfunction

  // Shift
  //   Inputs change and scan_out is sampled at the falling edge, so the
  //   sample taken at falling edge k shows the chain after rising edge k-1.
  //   A chain of L flops gives back at edge k what went in at edge k-L,
  //   inverted when L is odd.
  int failed_chains = 0;

  initial begin
    int unsigned state;

    #1ps;
    if (!settings_ok) begin
      $display("SCAN SHIFT FAIL settings");
      $finish;
    end
    state = seed == 0 ? 32'h1 : seed;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      state = xorshift(state);
      applied[cycle] = state[CHAINS-1:0];
      scan_in = applied[cycle];
    end

    // Judge
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length, checked, mismatches, unknowns, first_bad;
      bit invert;
      logic expected, seen;

      length = chain_length[chain];
      invert = length % 2;
      checked = 0;
      mismatches = 0;
      unknowns = 0;
      first_bad = -1;
      for (int cycle = length; cycle < cycles; cycle++) begin
        expected = applied[cycle - length][chain] ^ invert;
        seen = observed[cycle][chain];
        checked++;
        if (seen !== 1'b0 && seen !== 1'b1) unknowns++;
        else if (seen !== expected) mismatches++;
        if (seen !== expected && first_bad < 0) first_bad = cycle;
      end
      $display("CHAIN %0d length %0d inverted %0d checked %0d mismatches %0d unknowns %0d first_bad %0d",
               chain, length, invert, checked, mismatches, unknowns, first_bad);
      if (mismatches != 0 || unknowns != 0) begin
        failed_chains++;
        $display("STREAM %0d in %s", chain, stream(chain, 1'b0));
        $display("STREAM %0d out %s", chain, stream(chain, 1'b1));
      end
    end

    if (failed_chains == 0) $display("SCAN SHIFT PASS cycles %0d seed %0d", cycles, seed);
    else $display("SCAN SHIFT FAIL cycles %0d seed %0d chains %0d", cycles, seed, failed_chains);
    $finish;
  end

  // Watchdog
  initial begin
    #((MAX_CYCLES + 100) * SHIFT_PERIOD * 1ns);
    $display("SCAN SHIFT FAIL watchdog");
    $finish;
  end

endmodule
