include = ["signoff/dfs.limits.toml", "signoff/dfs_common.toml", "signoff/dfs_updated_kit.toml"]
name = "dfs_eco"
design = "design.json"

# The ECO build on the updated kit
[files]
synth = "build/synth/dfs.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The frozen routed layout is the start
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = ["clkbuf_leaf_1_clk"]
reason = """The ECO keeps the frozen layout and changes only what the updated kit asks for. The one leaf buffer
whose net gave a capture gate 60.7 ps of clock-pin slew at SS on the updated kit is resized from BUFx12f to
BUFx16f and legalized next to its old place, so it is a changed clock-tree cell and a moved cell. The netlist
and the base layers are not kept, because of that resize."""

# The ECO's own bounds, from its start record on the updated kit: no banned
# instance to replace, one tree buffer to resize, no setup or hold repair.
# The resized buffer's two nets are routed again, and the detailed router
# may reroute neighbours to clear its first-pass violations.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 20
