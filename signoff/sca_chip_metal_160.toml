include = ["signoff/sca_chip_160.limits.toml", "signoff/sca_chip_common.toml"]
design = "$build/eco_metal_160/chip/design.json"

# make eco-demo-metal-chip GRADE=160 passes its build folder as -D build=...
[vars]
build = "build"

[files]
synth = "$build/eco_metal_160/chip/synth/sca_chip.v"
def = "$build/eco_metal_160/chip/final/sca_chip.def"
gds = "$build/eco_metal_160/chip/final/sca_chip.gds"

[frozen]
start = "$build/sca_chip_160/final/sca_chip.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: the new logic is made of spare cells already placed in the signed-off layout, so every cell, tile, SRAM, pad and fill cell keeps its place, the clock tree and the pins stay as they are, and only wires and vias differ"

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
lef = "$build/sca_tile_160/views/sca_tile.lef"
gds = "$build/sca_tile_160/final/sca_tile.gds"
report = "$build/sca_tile_160/so_full/report.json"
lib = { slow = "$build/sca_tile_160/views/sca_tile_slow.lib", typical = "$build/sca_tile_160/views/sca_tile_typ.lib", fast = "$build/sca_tile_160/views/sca_tile_fast.lib" }
