# dfs: func mode
set mode func
set clk_period 694
set reg_clk_period 4000
source constraints/dfs_clocks.sdc

# Scan is off in normal operation
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in normal operation, so the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# With scan_en low no flop reads its scan input, so the scan inputs are held
# at 0 rather than timed; the scan outputs are gated by scan_en in the layout
# and are 0 here as well.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/dfs_ports.sdc
