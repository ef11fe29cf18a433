// Register port on reg_clk. An access is taken at an edge where reg_req is
// high, nothing is outstanding and no acknowledge is being given; its fields
// are held in flops until the bridge answers, and reg_ack then leaves from a
// flop for one edge together with reg_rdata. Either reset drops the access,
// so a request that is still held afterwards is taken again from the start.
module register_port (
  input  logic reg_clk,
  input  logic reset,
  input  logic bridge_reset,

  // Requester
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Bridge
  output logic request_valid,
  output logic request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic request_taken,
  input  logic response_valid,
  input  logic [31:0] response_rdata
);

  logic any_reset;
  logic busy;
  logic take;
  logic answer;

  assign any_reset = reset | bridge_reset;

  // An edge that acknowledges never takes: the requester may present the
  // next access at that edge, and it is taken at the following one.
  assign take = reg_req & ~busy & ~reg_ack & ~any_reset;
  assign answer = busy & response_valid & ~any_reset;

  // Handshake state
  always_ff @(posedge reg_clk) begin
    if (any_reset) begin
      busy <= 1'b0;
      request_valid <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= answer;
      if (take) begin
        busy <= 1'b1;
        request_valid <= 1'b1;
      end else begin
        if (request_taken) begin
          request_valid <= 1'b0;
        end
        if (answer) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Access fields, held until the answer
  always_ff @(posedge reg_clk) begin
    if (take) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Read data, captured from the bridge's held word
  always_ff @(posedge reg_clk) begin
    if (answer) begin
      reg_rdata <= response_rdata;
    end
  end

endmodule
