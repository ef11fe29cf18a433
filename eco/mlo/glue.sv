// Register-block side of the second channel, joined to the kit-ECO netlist.
// Inputs named *_n are the QN nets of the netlist's scan flops, and *_d_old
// the nets that now reach an existing flop's D or clock-gate enable, which
// the matching outputs replace. address_high_zero is the register block's
// own decode of access_address[15:4] == 0.
module mlo_glue (
  input  logic reset_n,
  input  logic access_valid_n,
  input  logic access_write_n,
  input  logic [4:0] access_address_n,
  input  logic address_high_zero,
  input  logic [25:0] access_wdata_n,
  input  logic run_n,
  input  logic [9:0] channel_low_2_n,
  input  logic [9:0] channel_high_2_n,
  input  logic [16:0] count_2_n,
  input  logic confirmed_2_n,
  input  logic confirm_event_2_n,

  input  logic [25:0] register_value_d_old,
  input  logic config_error_d_old,
  input  logic confirm_stage_d_old,
  input  logic confirmations_enable_old,

  output logic [25:0] register_value_d,
  output logic config_error_d,
  output logic confirm_stage_d,
  output logic confirmations_enable,
  output logic channel_2_enable,
  output logic [9:0] channel_low_2_d,
  output logic [9:0] channel_high_2_d
);

  import dfs_pkg::*;

  logic reset;
  logic access_valid;
  logic access_write;
  logic [4:0] access_address;
  logic [25:0] access_wdata;
  logic run;
  logic [9:0] channel_low_2;
  logic [9:0] channel_high_2;
  logic [16:0] count_2;
  logic confirmed_2;
  logic confirm_event_2;

  assign reset = ~reset_n;
  assign access_valid = ~access_valid_n;
  assign access_write = ~access_write_n;
  assign access_address = ~access_address_n;
  assign access_wdata = ~access_wdata_n;
  assign run = ~run_n;
  assign channel_low_2 = ~channel_low_2_n;
  assign channel_high_2 = ~channel_high_2_n;
  assign count_2 = ~count_2_n;
  assign confirmed_2 = ~confirmed_2_n;
  assign confirm_event_2 = ~confirm_event_2_n;

  // Write decode
  logic write_access;
  logic channel_2_address;

  assign write_access = access_valid & access_write;
  assign channel_2_address = address_high_zero & (access_address[3:0] == ADDRESS_CHANNEL_2[3:0]);

  // CHANNEL_2, behind its own clock gate
  assign channel_2_enable = (write_access & ~run & channel_2_address) | reset;
  assign channel_low_2_d = reset ? RESET_CHANNEL_2[9:0] : access_wdata[9:0];
  assign channel_high_2_d = reset ? RESET_CHANNEL_2[25:16] : access_wdata[25:16];

  // A CHANNEL_2 write while running is refused
  assign config_error_d = config_error_d_old | (~reset & write_access & run & channel_2_address);

  // Either event
  assign confirm_stage_d = confirm_stage_d_old | (~reset & confirm_event_2);
  assign confirmations_enable = confirmations_enable_old | confirm_event_2;

  // Read values
  //   The register mux decodes the low five address bits. Release 1.0 reads
  //   0 at the two new addresses and in STATUS bit 4, so new values are
  //   ORed in there; ID's revision bits are replaced.
  logic [4:0] register_index;
  logic [25:0] added;
  logic [25:0] replaced;

  assign register_index = access_address[4:0];

  always_comb begin
    added = '0;
    replaced = '0;
    if (register_index == ADDRESS_CHANNEL_2[4:0]) begin
      added[9:0] = channel_low_2;
      added[25:16] = channel_high_2;
    end
    if (register_index == ADDRESS_CONFIRM_COUNT_2[4:0]) begin
      added[16:0] = count_2;
    end
    if (register_index == ADDRESS_STATUS[4:0]) begin
      added[4] = confirmed_2;
    end
    if (register_index == ADDRESS_ID[4:0]) begin
      replaced[1:0] = 2'b11;
      added[1:0] = BLOCK_ID[1:0];
    end
  end

  assign register_value_d = access_valid ? ((register_value_d_old & ~replaced) | added) : register_value_d_old;

endmodule
