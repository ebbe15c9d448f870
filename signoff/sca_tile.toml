include = ["signoff/sca_tile.limits.toml", "signoff/sca_tile_common.toml"]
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

[[timing.port]]
name = ["list_*", "bcast_in_*", "sched_*", "tile_id*", "state_read_index*", "scan_in", "scan_en"]
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["bcast_out_*", "state_read_data*", "scan_out"]
output_ns = [0.0, 5.0]
load_ff = 20
