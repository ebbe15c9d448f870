include = "signoff/sca_chip.limits.toml"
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

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "sca_tile"
lef = "build/sca_tile/views/sca_tile.lef"
gds = "build/sca_tile/final/sca_tile.gds"
lib = { slow = "build/sca_tile/views/sca_tile_slow.lib", typical = "build/sca_tile/views/sca_tile_typ.lib", fast = "build/sca_tile/views/sca_tile_fast.lib" }
