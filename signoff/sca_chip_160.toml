include = ["signoff/sca_chip_160.limits.toml", "signoff/sca_chip_common.toml"]
design = "designs/sca_chip_160.json"

[files]
synth = "build/sca_chip_160/synth/sca_chip.v"
def = "build/sca_chip_160/final/sca_chip.def"
gds = "build/sca_chip_160/final/sca_chip.gds"

[[mode]]
name = "func"
sdc = ["constraints/sca_chip_func.sdc"]
vars = { CORE_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/sca_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sca_chip_capture.sdc"]

[[macro]]
name = "sca_tile"
lef = "build/sca_tile_160/views/sca_tile.lef"
gds = "build/sca_tile_160/final/sca_tile.gds"
report = "build/sca_tile_160/so_full/report.json"
lib = { slow = "build/sca_tile_160/views/sca_tile_slow.lib", typical = "build/sca_tile_160/views/sca_tile_typ.lib", fast = "build/sca_tile_160/views/sca_tile_fast.lib" }
