// Register window onto a group of memories that the datapath only reads:
// the coefficient and twiddle memories. A window access overrides the
// datapath for its one cycle; the register side sends accesses only while
// run is 0, when the datapath leaves these memories alone. Every read lands
// in the memory's own read register and then in a copy, which the datapath
// and the window both use, so no logic follows a register beside a memory.
module channelizer_memory_window #(
  parameter int MEMORIES = 4,
  parameter int SELECT_WIDTH = 2
) (
  input  logic clk,
  input  logic reset,

  // Datapath reads
  input  logic [MEMORIES-1:0] read_enable,
  input  logic [7:0] read_address [MEMORIES],
  output logic [63:0] read_word [MEMORIES],

  // Register window
  input  logic window_req,
  input  logic window_write,
  input  logic [SELECT_WIDTH+7:0] window_address,
  input  logic [63:0] window_wdata,
  output logic window_ack,
  output logic [63:0] window_rdata,

  // Memories
  output logic [MEMORIES-1:0] memory_enable,
  output logic [MEMORIES-1:0] memory_write,
  output logic [7:0] memory_address [MEMORIES],
  output logic [63:0] memory_write_data,
  input  logic [63:0] memory_read_data [MEMORIES]
);

  logic [SELECT_WIDTH-1:0] window_select;
  logic window_go;
  logic [MEMORIES-1:0] read_pending;
  logic [63:0] capture [MEMORIES];
  logic [3:0] window_stage;
  logic [SELECT_WIDTH-1:0] select_stage [4];

  assign window_select = window_address[SELECT_WIDTH+7:8];

  // The request is registered once, since it fans out to every memory
  // control; address and data are held until the acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      window_go <= 1'b0;
    end else begin
      window_go <= window_req;
    end
  end

  // Memory controls
  always_ff @(posedge clk) begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (window_go && window_select == SELECT_WIDTH'(memory)) begin
        memory_enable[memory] <= 1'b1;
        memory_write[memory] <= window_write;
        memory_address[memory] <= window_address[7:0];
      end else begin
        memory_enable[memory] <= read_enable[memory];
        memory_write[memory] <= 1'b0;
        memory_address[memory] <= read_address[memory];
      end
    end
    if (window_go) begin
      memory_write_data <= window_wdata;
    end
  end

  // Read registers
  always_ff @(posedge clk) begin
    read_pending <= memory_enable & ~memory_write;
  end

  always_ff @(posedge clk) begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (read_pending[memory]) begin
        capture[memory] <= memory_read_data[memory];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_word <= capture;
  end

  // Acknowledge after the copy is loaded
  always_ff @(posedge clk) begin
    if (reset) begin
      window_stage <= '0;
      window_ack <= 1'b0;
    end else begin
      window_stage <= {window_stage[2:0], window_go};
      window_ack <= window_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    select_stage[0] <= window_select;
    select_stage[1] <= select_stage[0];
    select_stage[2] <= select_stage[1];
    select_stage[3] <= select_stage[2];
    if (window_stage[3]) begin
      window_rdata <= read_word[select_stage[3]];
    end
  end

endmodule
