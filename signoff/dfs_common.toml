# dfs: what every build shares

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/dfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfs_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan, and the scan outputs are gated with scan_en there"

# The sample is the low 12 bits of s_axis_tdata
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "bits 15 to 12 only sign-extend the 12-bit sample and are not read"

# Clock-domain crossings of the register bridge and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.acknowledge_toggle", "u_register_bridge.request_toggle"]
reason = "request and acknowledge toggles of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_wdata", "u_register_port.request_address", "u_register_bridge.response_word"]
reason = "register fields and read data, held in the sending domain until the toggle that qualifies them has crossed"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each reaching only the asynchronously cleared pair of its reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
reason = "the test-mode bypass of the reset synchronizers, which test_mode holds off in functional mode"
