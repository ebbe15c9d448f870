{
  "top": "sca_chip",
  "files": [
    "rtl/common/sca_config.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/tile_state.sv",
    "rtl/tile/gather_xbar.sv",
    "rtl/tile/row_sum.sv",
    "rtl/tile/field_accum.sv",
    "rtl/tile/noise_unit.sv",
    "rtl/tile/spin_decide.sv",
    "rtl/tile/tile_ctrl.sv",
    "rtl/tile/sca_tile.sv",
    "rtl/chip/async_fifo.sv",
    "rtl/chip/host_rx.sv",
    "rtl/chip/host_tx.sv",
    "rtl/chip/list_sram.sv",
    "rtl/chip/list_bank.sv",
    "rtl/chip/bcast_net.sv",
    "rtl/chip/sweep_ctrl.sv",
    "rtl/chip/packet_engine.sv",
    "rtl/chip/clock_root.sv",
    "rtl/chip/pad_input.sv",
    "rtl/chip/pad_output.sv",
    "rtl/chip/pad_core_supply.sv",
    "rtl/chip/pad_io_supply.sv",
    "rtl/chip/pad_ring.sv",
    "rtl/chip/sca_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "host_in_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sca_chip_tb",
    "files": [
      "tb/sca_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=half_load",
      "+test=idle",
      "+test=lists",
      "+test=schedule",
      "+test=reset_core",
      "+test=reset_host",
      "+test=credits",
      "+test=run_packets",
      "+test=stop_sweep",
      "+test=crossbar",
      "+test=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/melaka_model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "sca_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
