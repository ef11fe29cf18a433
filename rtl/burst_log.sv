// Burst log. Reports are kept in a ring of 1,024 entries over four banks
// (entry i in bank i mod 4, word i div 4) until the track matcher takes them.
// A two-entry prefetch queue holds the oldest unread entries, so a take is
// followed by the next entry in the next cycle and the queue refills while
// the matcher works. An entry written while every older one is fetched
// already goes to the queue from the write register instead of the bank.
// In each bank the report write goes first, then the prefetch read, then a
// register window read.
module burst_log
  import dfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic start,

  input  logic burst_valid,
  input  logic [63:0] burst_report,

  output logic entry_valid,
  output logic [63:0] entry,
  input  logic entry_take,

  output logic [10:0] write_pointer,
  output logic [10:0] read_pointer,
  output logic [31:0] overflows,
  output logic overflow_event,
  output logic [31:0] busy_cycles,
  output logic [31:0] entries_taken,

  input  logic log_window_req,
  input  logic [9:0] log_window_entry,
  output logic log_window_ack,
  output logic [63:0] log_window_rdata
);

  // Incoming report, held for the write two cycles on
  logic incoming_valid;
  logic [63:0] incoming_report;

  always_ff @(posedge clk) begin
    if (reset) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= burst_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_valid) begin
      incoming_report <= burst_report;
    end
  end

  // Pointers and the fetch side
  logic [10:0] fetch_pointer;
  logic log_full;
  logic write_request;
  logic take;
  logic head_valid;
  logic second_valid;
  logic [2:0] fetch_step;
  logic [1:0] fetch_bank [3];
  logic [1:0] queued;
  logic queue_room;
  logic fetch_request;
  logic forward_request;
  logic [2:0] forward_step;

  assign log_full = (write_pointer[10] != read_pointer[10]) && (write_pointer[9:0] == read_pointer[9:0]);
  assign write_request = incoming_valid & ~log_full & ~start;
  assign take = entry_take & head_valid;

  // The queue counts its entries and the reads in flight, at most 2
  always_comb begin
    queued = 2'(head_valid) + 2'(second_valid);
    for (int step = 0; step < 3; step++) begin
      queued = queued + 2'(fetch_step[step]);
    end
  end

  assign queue_room = (queued - 2'(take) < 2'd2) && !start;

  always_comb begin
    fetch_request = (fetch_pointer != write_pointer) && queue_room;
    if (write_request && write_pointer[1:0] == fetch_pointer[1:0]) begin
      fetch_request = 1'b0;
    end
  end

  // A read of the bank could start only after the write, which would hold
  // the first entry of a busy stretch for 5 cycles. The forward keeps it to 4.
  assign forward_request = write_request && (fetch_pointer == write_pointer) && queue_room;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fetch_pointer <= '0;
      fetch_step <= '0;
      forward_step <= '0;
    end else begin
      fetch_step <= {fetch_step[1:0], fetch_request | forward_request};
      forward_step <= {forward_step[1:0], forward_request};
      if (write_request) begin
        write_pointer <= write_pointer + 11'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 11'd1;
      end
      if (fetch_request || forward_request) begin
        fetch_pointer <= fetch_pointer + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank[0] <= fetch_pointer[1:0];
    fetch_bank[1] <= fetch_bank[0];
    fetch_bank[2] <= fetch_bank[1];
  end

  // Counters
  always_ff @(posedge clk) begin
    if (reset || start) begin
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= incoming_valid & log_full;
    end
  end

  burst_log_counter u_overflow_counter (
    .clk(clk),
    .reset(reset),
    .clear(start),
    .increment(incoming_valid & log_full),
    .count(overflows)
  );

  burst_log_counter u_busy_counter (
    .clk(clk),
    .reset(reset),
    .clear(start),
    .increment(write_pointer != read_pointer),
    .count(busy_cycles)
  );

  burst_log_counter u_take_counter (
    .clk(clk),
    .reset(reset),
    .clear(start),
    .increment(take),
    .count(entries_taken)
  );

  // Register window
  logic window_pending;
  logic window_issued;
  logic [9:0] window_entry;
  logic [2:0] window_step;
  logic window_request;

  always_comb begin
    window_request = window_pending & ~window_issued;
    if (write_request && write_pointer[1:0] == window_entry[1:0]) begin
      window_request = 1'b0;
    end
    if (fetch_request && fetch_pointer[1:0] == window_entry[1:0]) begin
      window_request = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_pending <= 1'b0;
      window_issued <= 1'b0;
      window_step <= '0;
      log_window_ack <= 1'b0;
    end else begin
      window_step <= {window_step[1:0], window_request};
      log_window_ack <= window_step[2];
      if (log_window_req) begin
        window_pending <= 1'b1;
      end else if (window_step[2]) begin
        window_pending <= 1'b0;
      end
      if (window_request) begin
        window_issued <= 1'b1;
      end else if (window_step[2]) begin
        window_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (log_window_req) begin
      window_entry <= log_window_entry;
    end
  end

  // Banks
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [7:0] bank_address [4];
  logic [63:0] bank_read_data [4];
  logic [63:0] captured [4];

  sram_256x64 u_log_bank_0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(incoming_report),
    .read_data(bank_read_data[0])
  );

  sram_256x64 u_log_bank_1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(incoming_report),
    .read_data(bank_read_data[1])
  );

  sram_256x64 u_log_bank_2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(incoming_report),
    .read_data(bank_read_data[2])
  );

  sram_256x64 u_log_bank_3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(incoming_report),
    .read_data(bank_read_data[3])
  );

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (reset) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else if (write_request && write_pointer[1:0] == 2'(bank)) begin
        bank_enable[bank] <= 1'b1;
        bank_write[bank] <= 1'b1;
      end else if (fetch_request && fetch_pointer[1:0] == 2'(bank)) begin
        bank_enable[bank] <= 1'b1;
        bank_write[bank] <= 1'b0;
      end else if (window_request && window_entry[1:0] == 2'(bank)) begin
        bank_enable[bank] <= 1'b1;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write_request && write_pointer[1:0] == 2'(bank)) begin
        bank_address[bank] <= write_pointer[9:2];
      end else if (fetch_request && fetch_pointer[1:0] == 2'(bank)) begin
        bank_address[bank] <= fetch_pointer[9:2];
      end else begin
        bank_address[bank] <= window_entry[9:2];
      end
    end
  end

  // This unit has no test enable for a clock gate, so the read data is taken
  // every cycle, straight from the macro, and used only in the cycle after a read.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      captured[bank] <= bank_read_data[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (window_step[2]) begin
      log_window_rdata <= captured[window_entry[1:0]];
    end
  end

  // Forwarded entry. The write register keeps the report until the cycle
  // after the decision, and the next forward copies it no earlier than the
  // cycle in which this one arrives, so one register serves both.
  logic [63:0] forward_entry;

  always_ff @(posedge clk) begin
    if (forward_step[0]) begin
      forward_entry <= incoming_report;
    end
  end

  // Prefetch queue
  logic arrival;
  logic [63:0] arrival_entry;
  logic [63:0] second_entry;

  assign arrival = fetch_step[2];
  assign arrival_entry = forward_step[2] ? forward_entry : captured[fetch_bank[2]];
  assign entry_valid = head_valid;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (take) begin
      head_valid <= second_valid | arrival;
      second_valid <= second_valid & arrival;
    end else if (arrival) begin
      head_valid <= 1'b1;
      second_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry <= second_valid ? second_entry : arrival_entry;
      second_entry <= arrival_entry;
    end else if (arrival) begin
      if (head_valid) begin
        second_entry <= arrival_entry;
      end else begin
        entry <= arrival_entry;
      end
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

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(arrival && head_valid && second_valid && !take))
        else $error("prefetch queue overrun");
    end
  end
`endif

endmodule
