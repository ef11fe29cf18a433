// Carries one register access from reg_clk to clk and its answer back. Each
// way is a toggle through a two-flop synchronizer, and the fields it
// qualifies stay in flops of the sending domain until the other side has
// answered, so the receiving side samples them only once they are stable.
// Both halves are reset while either reset pin is low, so both toggles
// restart at 0 together and an access in flight is dropped. The register
// block behind the clk half keeps running through reg_rst_n, so the clk half
// hands over no new access until the last one it handed over is done.
module register_bridge (
  // reg_clk half
  input  logic reg_clk,
  input  logic bridge_reset_port,
  input  logic request_valid,
  input  logic request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  output logic request_taken,
  output logic response_valid,
  output logic [31:0] response_rdata,

  // clk half
  input  logic clk,
  input  logic core_reset,
  input  logic bridge_reset_core,
  output logic access_valid,
  output logic access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata
);

  logic request_toggle;
  logic acknowledge_toggle;

  // reg_clk half
  logic pending;
  logic acknowledge_seen;

  synchronizer u_acknowledge_sync (
    .clk(reg_clk),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_seen)
  );

  assign request_taken = request_valid & ~pending & ~bridge_reset_port;
  assign response_valid = pending & (acknowledge_seen == request_toggle) & ~bridge_reset_port;

  always_ff @(posedge reg_clk) begin
    if (bridge_reset_port) begin
      request_toggle <= 1'b0;
      pending <= 1'b0;
    end else if (request_taken) begin
      request_toggle <= ~request_toggle;
      pending <= 1'b1;
    end else if (response_valid) begin
      pending <= 1'b0;
    end
  end

  // clk half
  logic request_seen;
  logic request_handled;
  logic new_request;
  logic waiting;
  logic access_outstanding;
  logic [31:0] response_word;

  synchronizer u_request_sync (
    .clk(clk),
    .data_in(request_toggle),
    .data_out(request_seen)
  );

  assign new_request = (request_seen != request_handled) & ~bridge_reset_core & ~access_outstanding;

  // An access cut off by reg_rst_n still ends with access_done, and only
  // then may the next one start, or that late access_done would answer it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_outstanding <= 1'b0;
    end else if (access_valid) begin
      access_outstanding <= 1'b1;
    end else if (access_done) begin
      access_outstanding <= 1'b0;
    end
  end

  // A late access_done from an access that a reset cut off finds waiting
  // low and is dropped.
  always_ff @(posedge clk) begin
    if (bridge_reset_core) begin
      request_handled <= 1'b0;
      acknowledge_toggle <= 1'b0;
      access_valid <= 1'b0;
      waiting <= 1'b0;
    end else begin
      access_valid <= new_request;
      if (new_request) begin
        request_handled <= request_seen;
        waiting <= 1'b1;
      end else if (waiting && access_done) begin
        acknowledge_toggle <= ~acknowledge_toggle;
        waiting <= 1'b0;
      end
    end
  end

  // Qualified samples of the request fields
  always_ff @(posedge clk) begin
    if (new_request) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end
  end

  // Read word, held until the next answer
  always_ff @(posedge clk) begin
    if (waiting && access_done) begin
      response_word <= access_rdata;
    end
  end

  assign response_rdata = response_word;

`ifndef SYNTHESIS
  // Checks count only once the reset has acted, since a random start state
  // means nothing before it
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge reg_clk) begin
    if (bridge_reset_port) begin
      checks_armed <= 1'b1;
    end
  end

  // The port keeps its fields still while a request is out
  always_ff @(posedge reg_clk) begin
    if (checks_armed && !bridge_reset_port && pending && !response_valid) begin
      assert ($stable(request_address) && $stable(request_write) && $stable(request_wdata))
        else $error("register request fields changed while in flight");
    end
  end
`endif

endmodule
