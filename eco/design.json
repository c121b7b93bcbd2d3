{
  "top": "ipe_top",
  "files": [
    "build/eco/src/rtl/ipe_pkg.sv",
    "build/eco/src/rtl/ipe_axi_slave.sv",
    "build/eco/src/rtl/ipe_bloom.sv",
    "build/eco/src/rtl/ipe_bloom_ram.sv",
    "build/eco/src/rtl/ipe_clock_gate.sv",
    "build/eco/src/rtl/ipe_clock_mux.sv",
    "build/eco/src/rtl/ipe_dispatch.sv",
    "build/eco/src/rtl/ipe_engine.sv",
    "build/eco/src/rtl/ipe_engine_alloc.sv",
    "build/eco/src/rtl/ipe_fence_ram.sv",
    "build/eco/src/rtl/ipe_fence_xbar.sv",
    "build/eco/src/rtl/ipe_fill_decode.sv",
    "build/eco/src/rtl/ipe_fill_router.sv",
    "build/eco/src/rtl/ipe_hash.sv",
    "build/eco/src/rtl/ipe_reset_sync.sv",
    "build/eco/src/rtl/ipe_result_out.sv",
    "build/eco/src/rtl/ipe_rob.sv",
    "build/eco/src/rtl/ipe_rob_ram.sv",
    "build/eco/src/rtl/ipe_run_bounds.sv",
    "build/eco/src/rtl/ipe_slice.sv",
    "build/eco/src/rtl/ipe_slice_cfg.sv",
    "build/eco/src/rtl/ipe_slice_in_queue.sv",
    "build/eco/src/rtl/ipe_slice_rsp_queue.sv",
    "build/eco/src/rtl/ipe_spine_stage.sv",
    "build/eco/src/rtl/ipe_top.sv",
    "sram/fakeram_256x64.sv",
    "sram/fakeram_256x128.sv",
    "sram/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "axi_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipe_tb",
    "files": [
      "build/eco/src/tb/ipe_tb_ref_pkg.sv",
      "build/eco/src/tb/ipe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=refill",
      "+test=axi",
      "+test=backpressure",
      "+test=vectors",
      "+test=ordering",
      "+test=compare",
      "+test=compare +seed=2",
      "+test=bounds"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/ipe_model.py",
  "macros": [
    "ipe_slice",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipe_top/config.mk",
    "sdc": [
      "constraints/ipe_top_func.sdc",
      "constraints/ipe_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
