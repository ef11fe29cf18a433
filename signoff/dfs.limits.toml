# DFS radar detector, level dfs: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 3.0, fakeram7_128x64 = 1.5 }

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.694
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# West edge: sample stream
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_R"

# East edge: burst reports and the confirmed event
[[timing.port]]
name = ["m_axis_*", "radar_*"]
modes = ["func"]
output_ns = [0.0, 0.280]
load_ff = 5.0

# South edge: register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan access
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the testbench's workload run
[[goal]]
figure = "bench_bin_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_burst_interval_cycles"
max = 5.0

[[goal]]
figure = "bench_latency_cycles"
max = 4200

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline fixed at RTL freeze: die 353.484 x 178.200 um
[[goal]]
figure = "die_area_um2"
min = 62990
max = 62991
