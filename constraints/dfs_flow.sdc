# dfs: the layout flow's constraints, func timing with scan_en left free so
# that shift paths are repaired for hold too
set mode flow
set clk_period 694
set reg_clk_period 4000
# The scan ports carry nothing in normal operation, so their paths get the
# whole period; the chains reach the far west of the die from the south-east pins.
set scan_budget 0
source constraints/dfs_clocks.sdc
source constraints/dfs_ports.sdc

# test_mode only bypasses the reset synchronizers and blocks the functional
# outputs, and never changes during a test, so the flow holds it at its
# functional value instead of timing it as data.
set_case_analysis 0 [get_ports test_mode]

# scan_en and scan_in[15] also reach reg_clk flops, and scan_en clk flops,
# where each is timed against that clock's own input delay. The copy of the
# arrival on the other clock is no bridge crossing, so the crossing bounds
# of dfs_ports.sdc must not time it.
set_false_path -setup -from [get_clocks clk] -through [get_ports {scan_en scan_in[15]}] -to [get_clocks reg_clk]
set_false_path -setup -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
