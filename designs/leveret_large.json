{
  "top": "leveret",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_sram_large.sv",
    "rtl/lpm_root_table.sv",
    "rtl/lpm_root_encoder.sv",
    "rtl/lpm_slice.sv",
    "rtl/lpm_reduce.sv",
    "rtl/lpm_writer.sv",
    "rtl/lpm_ring_node.sv",
    "rtl/leveret.sv"
  ],
  "inc": [],
  "defines": ["LEVERET_LARGE"],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "leveret_tb",
    "files": ["tb/leveret_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": ["LEVERET_LARGE"],
    "plusargs": [
      "+test=workload",
      "+test=root",
      "+test=select",
      "+test=updates",
      "+test=slots",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=idle",
      "+test=cases",
      "+test=large",
      "+test=cases +cases=tests/cases/model_cases.hex"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lpm_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/leveret_func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
