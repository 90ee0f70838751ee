{
  "top": "dpe_top",
  "files": [
    "rtl/dpe_top.v",
    "rtl/dpe_clk_rst.v",
    "rtl/dpe_regs.v",
    "rtl/dpe_setup.v",
    "rtl/dpe_setup_multiplier.v",
    "rtl/dpe_distributor.v",
    "rtl/dpe_collector.v",
    "rtl/dpe_link_stage.v",
    "rtl/dpe_noc_link.v",
    "rtl/dpe_noc_stage.v",
    "rtl/cell_clock_buffer.v",
    "rtl/cell_clock_mux.v",
    "rtl/cell_test_mux.v",
    "rtl/cell_sync2.v",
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
    },
    {
      "port": "noc_clk",
      "period_ns": 0.9091,
      "target_ns": 0.9091
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpe_top_tb",
    "files": [
      "tb/dpe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_noc",
      "+test=backpressure",
      "+test=slow_source",
      "+test=noc",
      "+test=commit",
      "+test=frame_order",
      "+test=bad_dest",
      "+test=registers",
      "+test=reset_together,reset_overlap,tiles_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpe_model.py",
  "macros": [
    "dpe_engine",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpe_top/config.mk",
    "sdc": [
      "constraints/dpe_top.func.sdc",
      "constraints/dpe_top.shift.sdc"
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
