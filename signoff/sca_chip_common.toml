# the DEF names the kit's pads and bond pads, whose views come after the cells'
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 40.0

[[timing.port]]
name = ["clk", "host_in_clk", "rst_n", "host_rst_n", "test_mode", "scan_en", "host_in_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 1.0]
load_ff = 10000.0

[[timing.port]]
name = ["host_in_data*", "host_in_valid", "host_in_credit"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["host_out_data*", "host_out_valid", "host_out_credit"]
modes = ["shift", "capture"]
output_ns = [0.0, 5.0]

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_pad_ring.g_host_out_data*.u_pad.g_strong.u_cell/pad", "u_pad_ring.u_host_out_*.g_strong.u_cell/pad",
  "u_pad_ring.g_scan*.u_scan_out.g_normal.u_cell/pad"]
reason = "the output pads drive the specification's 10 pF board load, over their Liberty limits of 2.1 and 2.6 pF and 1.2 ns of slew, and within the range of their delay tables"

[[inserted]]
hold = { scan_en = 0, "scan_in*" = 0, "u_tile*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched after the first global placement, which rewires the scan inputs of the tiles and the chip; with scan_en at 0 no flop takes its scan input"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied high) where each chain steps from the host clock to the core clock, as the specification's scan plan places them"

# Crossings, as the specification's section Resets lists them
[[crossing]]
scheme = "other"
from = ["rst_n", "host_rst_n"]
modes = ["capture"]
reason = "with test_mode at 1 reset_sync passes its pin straight to the reset tree, so that no value shifted into a synchronizer clears the chains (Specification, Resets; Design review, R4); the tester holds both pins inactive through shift and capture"

[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through reset_sync on the clock of the flops that they serve (Specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_rx.u_fifo.read_gray", "u_host_rx.u_fifo.write_gray", "u_host_tx.u_fifo.read_gray", "u_host_tx.u_fifo.write_gray"]
reason = "the FIFO pointers are Gray-coded and each crosses in a sync_2ff of its own width (Specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_root.link_open"]
reason = "the core's clear-done flag crosses to host_in_clk through a sync_2ff that resets to 0 (Specification, Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_host_rx.u_fifo.g_entry[*].word", "u_host_tx.u_fifo.g_entry[*].word"]
reason = "a FIFO word is read only after the synchronized Gray write pointer has passed it, and is held until the synchronized read pointer has passed it"
