include = ["signoff/macrame_msch.limits.toml", "signoff/macrame_msch.common.toml", "signoff/macrame_msch.6400.toml"]
design = "design.json"

[files]
synth = "build/synth/macrame_msch.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
