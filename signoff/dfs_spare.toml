include = ["signoff/dfs.limits.toml", "signoff/dfs_common.toml", "signoff/dfs_updated_kit.toml"]
name = "dfs_spare"

# The spare build: the second channel's function and bench, and its layout
# with spare groups in free sites
design = "build/mlo/design.json"

[files]
synth = "build/mlo/synth/dfs.v"
def = "build/spare/layout/final.def"
gds = "build/spare/layout/final.gds"

# The second channel's routed layout is the start
[frozen]
start = "build/mlo/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
reason = """The spares and their tie cells are added in free sites, where fill stood. Their outputs are
unconnected and their inputs tied, so the logic is kept; no cell of the start moves, changes size or
is removed."""

# The plan's 114 groups of ten spares and two tie cells, and nothing else
[[goal]]
figure = "cells_added"
max = 1368

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 114 tie nets, and the neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 200
