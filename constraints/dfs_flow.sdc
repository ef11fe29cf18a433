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
