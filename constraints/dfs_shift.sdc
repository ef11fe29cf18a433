# dfs: shift mode
set mode shift
set clk_period 10000
set reg_clk_period 10000
set scan_budget 3000
source constraints/dfs_clocks.sdc

# The chains shift
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# While the chains shift every flop takes its scan input, so the sample and
# register request inputs reach no register; the tester holds them at 0.
set_case_analysis 0 [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid reg_req reg_we reg_addr[*] reg_wdata[*]}]

source constraints/dfs_ports.sdc
