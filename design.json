{
  "top": "sketch_engine",
  "files": [
    "rtl/sketch_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/header_input.sv",
    "rtl/key_mix.sv",
    "rtl/row_hash.sv",
    "rtl/row_update.sv",
    "rtl/bucket_scan.sv",
    "rtl/reverse_hash.sv",
    "rtl/key_unmix.sv",
    "rtl/point_query.sv",
    "rtl/report_queue.sv",
    "rtl/epoch_control.sv",
    "rtl/ring_node.sv",
    "rtl/config_sync.sv",
    "rtl/sketch_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "sketch_engine_tb",
    "files": ["tb/sketch_engine_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=ring",
      "+test=reports",
      "+test=change",
      "+test=commits",
      "+test=overrun",
      "+test=saturate",
      "+test=warmup",
      "+test=decode",
      "+test=spacing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sketch_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_headers_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
