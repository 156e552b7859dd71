{
  "top": "kgen",
  "files": [
    "rtl/kgen_sync.sv",
    "rtl/kgen_clock_gate.sv",
    "rtl/kgen_gf_mul.sv",
    "rtl/kgen_sram_256x256.sv",
    "rtl/kgen_sram_2048x39.sv",
    "rtl/kgen_sram_64x256.sv",
    "rtl/kgen_sram_64x21.sv",
    "rtl/kgen_regs.sv",
    "rtl/kgen_loader.sv",
    "rtl/kgen_evaluator.sv",
    "rtl/kgen_sequencer.sv",
    "rtl/kgen_mask_unit.sv",
    "rtl/kgen_lane.sv",
    "rtl/kgen_product_slice.sv",
    "rtl/kgen_staging.sv",
    "rtl/kgen.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ctrl_clk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ctrl_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kgen_tb",
    "files": ["tb/kgen_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=retry +seed=1",
      "+test=format +seed=1",
      "+test=format +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=regs +seed=1",
      "+test=regs +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kgen_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_2048x39", "fakeram7_64x256", "fakeram7_64x21"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
