include = ["signoff/sca_tile.limits.toml", "signoff/sca_tile_common.toml"]
design = "$build/eco_metal/tile/design.json"

# make eco-demo-metal-tile passes its build folder as -D build=...
[vars]
build = "build"

[files]
synth = "$build/eco_metal/tile/synth/sca_tile.v"
def = "$build/eco_metal/tile/final/sca_tile.def"
gds = "$build/eco_metal/tile/final/sca_tile.gds"

[frozen]
start = "$build/sca_tile/final/sca_tile.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: the new logic is made of spare cells already placed in the signed-off layout, so every cell and fill cell keeps its place, the clock tree and the pins stay as they are, and only wires and vias differ"

[[mode]]
name = "func"
sdc = ["constraints/sca_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sca_tile_shift.sdc"]

[[timing.port]]
name = ["list_*", "bcast_in_*", "sched_*", "tile_id*", "state_read_index*", "scan_in", "scan_en"]
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["bcast_out_*", "state_read_data*", "scan_out"]
output_ns = [0.0, 5.0]
load_ff = 20
