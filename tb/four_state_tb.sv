// Four-state check: no unknown on the control outputs once reset has acted
module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dfs_pkg::*;

  localparam real CLK_PERIOD = 0.694;
  localparam real REG_PERIOD = 4.0;
  localparam int ACCESS_TIMEOUT = 5000;

  // Ports
  logic clk;
  logic rst_n;
  logic [15:0] s_axis_tdata;
  logic s_axis_tuser;
  logic s_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic radar_confirmed;
  logic reg_clk;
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

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0 * 1ns) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.113ns;
    forever #(REG_PERIOD / 2.0 * 1ns) reg_clk = ~reg_clk;
  end

  // Unknowns on the outputs, judged at the falling edge of their clock
  bit checking = 1'b0;
  int unknowns = 0;
  int reports = 0;
  int acks = 0;

  function automatic void flag(input string message);
    unknowns++;
    if (unknowns <= 20) $display("unknown at %0.3f ns: %s", $realtime, message);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(m_axis_tvalid) || $isunknown(radar_confirmed)) begin
        flag($sformatf("m_axis_tvalid %b, radar_confirmed %b", m_axis_tvalid, radar_confirmed));
      end else if (m_axis_tvalid && $isunknown(m_axis_tdata)) begin
        flag($sformatf("m_axis_tdata %h while m_axis_tvalid is high", m_axis_tdata));
      end
      if (m_axis_tvalid === 1'b1) reports++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack)) begin
        flag($sformatf("reg_ack %b", reg_ack));
      end else if (reg_ack && $isunknown(reg_rdata)) begin
        flag($sformatf("reg_rdata %h while reg_ack is high, reading %h", reg_rdata, reg_addr));
      end
      if (reg_ack === 1'b1) acks++;
    end
  end

  // Register accesses on the falling edge of reg_clk
  task automatic reg_access(input bit write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] rdata);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        $error("no reg_ack for address %h", address);
        $fatal(1, "four-state check stopped");
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  // Sample stream from a recorded case
  logic [19:0] samples [0:32767];
  bit streaming = 1'b0;
  int sample_index = 0;

  always @(negedge clk) begin
    if (streaming && sample_index < 32768) begin
      {s_axis_tvalid, s_axis_tuser, s_axis_tdata} <= samples[sample_index][17:0];
      sample_index <= sample_index + 1;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tuser <= 1'b0;
      s_axis_tdata <= 16'h0;
    end
  end

  logic [63:0] coefficients [0:1023];
  logic [63:0] twiddles [0:511];
  logic [31:0] data;
  logic [31:0] pointers;
  int entry;

  // Both resets are low from power-up for 8 cycles of the slower clock and
  // checked from the point where both domains must have entered reset.
  initial begin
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
    $readmemh("tests/cases/tables/coefficients.mem", coefficients);
    $readmemh("tests/cases/tables/twiddles.mem", twiddles);
    $readmemh("tests/cases/startup/samples.mem", samples);

    repeat (5) @(posedge reg_clk);
    checking = 1'b1;
    #(8.0 * REG_PERIOD * 1ns - $realtime);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Tables and settings while stopped
    reg_read(ADDRESS_ID, data);
    reg_read(ADDRESS_STATUS, data);
    for (int i = 0; i < 1024; i++) begin
      reg_write(16'h1000 + 16'(2 * i), coefficients[i][31:0]);
      reg_write(16'h1001 + 16'(2 * i), coefficients[i][63:32]);
    end
    for (int i = 0; i < 512; i++) begin
      reg_write(16'h1800 + 16'(2 * i), twiddles[i][31:0]);
      reg_write(16'h1801 + 16'(2 * i), twiddles[i][63:32]);
    end
    reg_write(ADDRESS_DETECT, 32'h0102_22FF);
    reg_write(ADDRESS_BURST, 32'h0000_2002);
    reg_write(ADDRESS_MATCH, 32'h1042_0202);
    reg_write(ADDRESS_CONFIRM, 32'h0002_0040);

    // Running, with every kind of register access going on
    reg_write(ADDRESS_CONTROL, 32'h1);
    streaming = 1'b1;
    while (sample_index < 28000) begin
      reg_read(ADDRESS_STATUS, data);
      reg_read(ADDRESS_FRAME, data);
      reg_read(16'h2000 + 16'(4 * (sample_index % 1024)), data);
      reg_read(16'h2003 + 16'(4 * (sample_index % 1024)), data);
      reg_read(16'h5001 + 16'(2 * (sample_index % 1024)), data);

      // The start does not clear the log, so only written entries are read
      reg_read(ADDRESS_LOG_POINTERS, pointers);
      if (pointers[10:0] != 0) begin
        entry = sample_index % pointers[10:0];
        reg_read(16'h4000 + 16'(2 * entry), data);
        reg_read(16'h4001 + 16'(2 * entry), data);
      end
      reg_write(ADDRESS_PERF_CAPTURE, 32'h0);
      reg_read(ADDRESS_PERF_BUSY, data);
      reg_read(16'h1000, data);
      reg_write(ADDRESS_DETECT, 32'h0);
      reg_write(ADDRESS_STATUS, 32'hF);
    end
    reg_write(ADDRESS_CONTROL, 32'h0);
    repeat (3000) @(posedge clk);

    $display("%0d reports and %0d acknowledges seen, %0d unknowns", reports, acks, unknowns);
    if (unknowns != 0) $error("unknown values on the control outputs");
    else $display("FOUR STATE PASS");
    $finish;
  end

endmodule
