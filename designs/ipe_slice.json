{
  "top": "ipe_slice",
  "files": [
    "rtl/ipe_pkg.sv",
    "rtl/ipe_bloom.sv",
    "rtl/ipe_bloom_ram.sv",
    "rtl/ipe_clock_gate.sv",
    "rtl/ipe_engine.sv",
    "rtl/ipe_engine_alloc.sv",
    "rtl/ipe_fence_ram.sv",
    "rtl/ipe_fence_xbar.sv",
    "rtl/ipe_fill_decode.sv",
    "rtl/ipe_slice.sv",
    "rtl/ipe_slice_cfg.sv",
    "rtl/ipe_slice_in_queue.sv",
    "rtl/ipe_slice_rsp_queue.sv",
    "sram/fakeram_256x64.sv",
    "sram/fakeram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ipe_tb",
    "files": [
      "rtl/ipe_axi_slave.sv",
      "rtl/ipe_clock_mux.sv",
      "rtl/ipe_dispatch.sv",
      "rtl/ipe_fill_router.sv",
      "rtl/ipe_hash.sv",
      "rtl/ipe_reset_sync.sv",
      "rtl/ipe_result_out.sv",
      "rtl/ipe_rob.sv",
      "rtl/ipe_rob_ram.sv",
      "rtl/ipe_run_bounds.sv",
      "rtl/ipe_spine_stage.sv",
      "rtl/ipe_top.sv",
      "sram/fakeregfile_128x64.sv",
      "tb/ipe_tb_ref_pkg.sv",
      "tb/ipe_tb.sv"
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
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "model/ipe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipe_slice/config.mk",
    "sdc": [
      "constraints/ipe_slice_func.sdc",
      "constraints/ipe_slice_shift.sdc"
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
