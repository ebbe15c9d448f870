include = "signoff/sca_tile.limits.toml"
design = "designs/sca_tile.json"

[files]
synth = "build/sca_tile/synth/sca_tile.v"
def = "build/sca_tile/final/sca_tile.def"
gds = "build/sca_tile/final/sca_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/sca_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sca_tile_shift.sdc"]
