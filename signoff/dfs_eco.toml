include = ["signoff/dfs.limits.toml", "signoff/dfs_common.toml", "signoff/dfs_updated_kit.toml"]
name = "dfs_eco"
design = "design.json"

# The ECO build on the updated kit
[files]
synth = "build/eco/synth/dfs.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The frozen routed layout is the start
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_120462_", "_136419_", "_141705_"]
reason = """The ECO keeps the frozen layout and changes only what the updated kit asks for. The four instances of
the banned AOI221x1 (three SL, one L) become the AO221x1 of their flavor, each with a new inverter behind it,
and one hold buffer on a burst-log path that the updated kit slowed is sized down in place. AO221x1 is 0.216 um
narrower than AOI221x1, so the three swapped cells that stand flipped have their lower-left corner 0.216 um
further east; they are the exceptions to placement. No other cell of the start moves, and the clock tree is
unchanged. The netlist, the logic and the base layers are not kept, because the swaps change cells."""

# The ECO's own bounds, from its start record on the updated kit: four
# banned instances, each replaced by its non-inverting twin and an inverter,
# and a setup miss of 4.0 ps on a burst-log path, which repair may mend by
# resizing a few cells in place. A swapped cell that stands flipped moves by
# the width that the two masters differ. The nets of the changed cells are routed
# again, and the detailed router may reroute neighbours to clear its
# first-pass violations.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_resized"
max = 8

[[goal]]
figure = "cells_moved"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 40
