include = ["signoff/dfs.limits.toml", "signoff/dfs_common.toml", "signoff/dfs_updated_kit.toml"]
name = "dfs_mlo"

# The second-channel build: the patched RTL and bench, written by make
# mlo-sources, and the functional ECO on the kit-ECO layout
design = "build/mlo/design.json"

[files]
synth = "build/mlo/synth/dfs.v"
def = "build/mlo/layout/final.def"
gds = "build/mlo/layout/final.gds"

# The kit ECO's routed layout is the start
[frozen]
start = "build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_window_confirmer.*_2*", "u_control_registers.*_2*", "clkbuf_mlo_*"]
reason = """The second channel adds 49 flops, two clock gates and three tree buffers. The confirmer's new
flops hang on the nets that clock their twins, the second count behind its own gate and two tree buffers,
and CHANNEL_2 behind a gate beside CHANNEL's and a tree buffer beside the confirmer. These are new sinks and
cells of the clock tree; no existing tree cell is changed or moved. The netlist and the logic are not kept,
because the ECO changes function."""

# The ECO's own bounds, from the plan in doc/specification.rst: about 415
# cells of the patch before repair and 600 at most with repair, none
# removed or moved. Three address flops are sized up in place and repair may
# change the threshold voltage of cells of the start, which keeps their
# footprint. About 510 new nets and 70 existing ones with a changed pin are
# routed again, and the detailed router moves neighbours to clear its
# violations.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 1500
