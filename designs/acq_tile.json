{
  "top": "acq_tile",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_tile_spine.sv",
    "rtl/acq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.427, "target_ns": 8.427}
  ],
  "reset": {"port": "bc_in_rst", "active": "high", "sync": true},
  "bench": {
    "top": "acq_tb",
    "files": [
      "rtl/acq_sync.sv",
      "rtl/acq_reset_sync.sv",
      "rtl/acq_async_fifo.sv",
      "rtl/acq_pkt_rx.sv",
      "rtl/acq_pkt_tx.sv",
      "rtl/acq_sram_snap.sv",
      "rtl/acq_capture.sv",
      "rtl/acq_replay.sv",
      "rtl/acq_sched.sv",
      "rtl/acq_window_table.sv",
      "rtl/acq_sram_grid.sv",
      "rtl/acq_grid_port.sv",
      "rtl/acq_combiner.sv",
      "rtl/acq_peak.sv",
      "rtl/acq_top.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_tile0",
    "plusargs": ["+test=workload", "+test=idle"]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/acq_tile/config.mk", "sdc": ["constraints/acq_tile.sdc"]},
  "goal": {"figure": "bench_windows_realtime", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
