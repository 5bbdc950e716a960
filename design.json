{
  "top": "acq_top",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_async_fifo.sv",
    "rtl/acq_pkt_rx.sv",
    "rtl/acq_pkt_tx.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_tile_spine.sv",
    "rtl/acq_tile.sv",
    "rtl/acq_sram_snap.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_replay.sv",
    "rtl/acq_sched.sv",
    "rtl/acq_window_table.sv",
    "rtl/acq_sram_grid.sv",
    "rtl/acq_grid_port.sv",
    "rtl/acq_combiner.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.427, "target_ns": 8.427},
    {"port": "clk_fabric", "period_ns": 13.333, "target_ns": 13.333}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "acq_tb",
    "files": ["tb/acq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reload",
      "+test=redwell",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=stall",
      "+test=strobe",
      "+test=malformed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "acq_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/acq_top/config.mk", "sdc": ["constraints/acq_top.sdc"]},
  "goal": {"figure": "bench_windows_realtime", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
