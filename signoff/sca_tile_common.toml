[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rst_n"]
input_ns = [0.1, 3.0]
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chain is stitched after the first global placement, and the RTL leaves scan_in unread and ties scan_out low"

# The tile is tested in the chip's bench, which holds the list SRAMs and the
# pads, so their models come in here too.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The same window of the workload as the chip's: without it the tile's power
# and its IR drop were the average over the whole run, mostly list loading,
# about a quarter of a computing tile's.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
