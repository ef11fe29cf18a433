include = ["signoff/dfs.limits.toml", "signoff/dfs_common.toml", "signoff/dfs_updated_kit.toml"]
name = "dfs_metal"

# The metal revision of the spare build: the patched RTL and bench, written
# by make metal-sources, and the spares rewired on the spare build's layout
design = "$sources/design.json"

[vars]
sources = "build/metal"

[files]
synth = "build/metal/synth/dfs.v"
def = "build/metal/layout/final.def"
gds = "build/metal/layout/final.gds"

# The spare build's routed layout is the start. Every cell and the fill stay
# in place, and the layers that the change does not need are held.
[frozen]
start = "build/spare/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = """A metal-only change: spares are rewired and no cell moves. The router reroutes each net whose
pins change as a whole, on their own layers: 30 nets change on M5, 21 on M6 and 11 on M7, so M1 to M7 and V1
to V6 change.
M8 and M9 carry power alone. The logic and netlist are not kept, because the change is functional."""

# No cell added, removed, moved or resized; the change touches 76 nets, and
# the router may move as many neighbours again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150
