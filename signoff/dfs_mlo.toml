include = ["signoff/dfs.limits.toml", "signoff/dfs_common.toml", "signoff/dfs_updated_kit.toml"]
name = "dfs_mlo"

# The second-channel build: the patched RTL and bench, written by make
# mlo-sources, and the functional ECO on the kit-ECO layout
design = "build/mlo/design.json"

[files]
synth = "build/mlo/synth/dfs.v"
def = "build/mlo/layout/final.def"
gds = "build/mlo/layout/final.gds"
