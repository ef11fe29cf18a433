# dfs: port budgets, crossings and asynchronous inputs. The mode file sets
# $mode (func, shift or flow) before it sources this one.

# Budgets count from the mean clock arrival at the registers
#   The sign-off helpers stand in the folder that SIGNOFF_SDC_DIR names,
#   which the Makefile sets, and else in their installed place.
if {[info exists ::env(SIGNOFF_SDC_DIR)]} {
    source [file join $::env(SIGNOFF_SDC_DIR) sdc.tcl]
} else {
    source /opt/signoff/sdc.tcl
}
set at_clk [at_mean_arrival clk]
set at_reg_clk [at_mean_arrival reg_clk]

# West: sample stream, and south: register port requests
#   In shift mode the tester holds these inputs still (dfs_shift.sdc).
if {$mode ne "shift"} {
    set_input_delay {*}$at_clk -max 310 [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid}]
    set_input_delay {*}$at_clk -min 0 [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid}]
    set_input_delay {*}$at_reg_clk -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set_input_delay {*}$at_reg_clk -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
}

# East: reports and the confirmed event
set_output_delay {*}$at_clk -max 280 [get_ports {m_axis_tdata[*] m_axis_tvalid radar_confirmed}]
set_output_delay {*}$at_clk -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid radar_confirmed}]

# South: register port answers
set_output_delay {*}$at_reg_clk -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$at_reg_clk -min 0 [get_ports {reg_ack reg_rdata[*]}]

# South: scan access. Chains 0 to 14 shift on clk and chain 15 on reg_clk;
# the enable and test mode reach both domains. In func mode the scan inputs
# are held and the scan outputs gated off (dfs_func.sdc).
if {$mode ne "func"} {
    set_input_delay {*}$at_clk -max $scan_budget [get_ports {scan_in[*] scan_en test_mode}]
    set_input_delay {*}$at_clk -min 0 [get_ports {scan_in[*] scan_en test_mode}]
    set_input_delay {*}$at_reg_clk -max $scan_budget -add_delay [get_ports {scan_in[15] scan_en test_mode}]
    set_input_delay {*}$at_reg_clk -min 0 -add_delay [get_ports {scan_in[15] scan_en test_mode}]
    set_output_delay {*}$at_clk -max $scan_budget [get_ports {scan_out[*]}]
    set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]
    set_output_delay {*}$at_reg_clk -max $scan_budget -add_delay [get_ports {scan_out[15]}]
    set_output_delay {*}$at_reg_clk -min 0 -add_delay [get_ports {scan_out[15]}]
}

# Resets are asserted asynchronously; the arrival is only a start for the bounds below
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# The register bridge holds its address, data and direction until the
# request toggle has passed a two-flop synchronizer (and the read data until
# the acknowledge has), so a crossing path needs only to arrive within one
# period of the faster clock. The bound replaces the timing between
# unrelated edges, and hold between the clocks is meaningless.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The reset pins are asynchronous: they clear the first synchronizer pair
# and, in test mode, drive the domain resets directly. Both are bounded to
# one clk period, and hold from an asynchronous pin has no meaning.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
