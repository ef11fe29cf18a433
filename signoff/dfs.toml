include = "signoff/dfs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dfs.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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
