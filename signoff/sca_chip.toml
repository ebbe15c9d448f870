include = ["signoff/sca_chip.limits.toml", "signoff/sca_chip_common.toml"]
design = "designs/sca_chip.json"

[files]
synth = "build/sca_chip/synth/sca_chip.v"
def = "build/sca_chip/final/sca_chip.def"
gds = "build/sca_chip/final/sca_chip.gds"

[[mode]]
name = "func"
sdc = ["constraints/sca_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sca_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sca_chip_capture.sdc"]

[[macro]]
name = "sca_tile"
lef = "build/sca_tile/views/sca_tile.lef"
gds = "build/sca_tile/final/sca_tile.gds"
report = "build/sca_tile/so_full/report.json"
lib = { slow = "build/sca_tile/views/sca_tile_slow.lib", typical = "build/sca_tile/views/sca_tile_typ.lib", fast = "build/sca_tile/views/sca_tile_fast.lib" }
