{
  "top": "dpe_engine",
  "files": [
    "rtl/dpe_engine.v",
    "rtl/eng_ingress.v",
    "rtl/eng_lane.v",
    "rtl/eng_splat.v",
    "rtl/eng_tile_store.v",
    "rtl/eng_merge.v",
    "rtl/eng_propagate.v",
    "rtl/eng_propagate_filter.v",
    "rtl/eng_propagate_order.v",
    "rtl/eng_egress.v",
    "rtl/eng_ctrl.v",
    "rtl/mem_sp_256x64.v",
    "rtl/mem_sp_256x128.v",
    "rtl/mem_tp_64x64.v",
    "rtl/mem_sp_64x28.v",
    "rtl/cell_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpe_engine_tb",
    "files": [
      "tb/dpe_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=zero",
      "+test=odd_shift",
      "+test=one_pixel",
      "+test=transpose",
      "+test=samples",
      "+test=outside",
      "+test=low_confidence",
      "+test=starved",
      "+test=reset_mid",
      "+test=first",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpe_engine/config.mk",
    "sdc": [
      "constraints/dpe_engine.func.sdc",
      "constraints/dpe_engine.shift.sdc"
    ]
  },
  "goal": {
    "figure": "tile_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
