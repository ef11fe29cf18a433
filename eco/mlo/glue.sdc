# Second-channel glue. Its inputs come from flops of the core clock through
# a buffer, but the old data inputs of existing flops come late, at the end
# of the register block's read and status logic, so new terms join them in
# the last gate.
create_clock -name clk -period 694
set_input_delay 300 -clock clk [all_inputs]
set_input_delay 560 -clock clk [get_ports {*_old*}]
set_output_delay 300 -clock clk [all_outputs]
set_output_delay 80 -clock clk [get_ports {register_value_d* config_error_d confirm_stage_d confirmations_enable}]
