include = ["signoff/dfs.limits.toml", "signoff/dfs_common.toml"]

# The frozen build on the original kit
design = "design.json"

[files]
synth = "build/synth/dfs.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"
