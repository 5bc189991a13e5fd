{
  "top": "sf_slice",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_sram.sv",
    "rtl/sf_req_queue.sv",
    "rtl/sf_bank.sv",
    "rtl/sf_update.sv",
    "rtl/sf_rsp_queue.sv",
    "rtl/sf_bi_queue.sv",
    "rtl/sf_sweep.sv",
    "rtl/sf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sf",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "slice_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sf_tb",
    "files": [
      "rtl/sf_reset_sync.sv",
      "rtl/sf_clamp.sv",
      "rtl/sf_rr_arbiter.sv",
      "rtl/sf_ingress.sv",
      "rtl/sf_router.sv",
      "rtl/sf_rsp_fifo.sv",
      "rtl/sf_rsp_xbar.sv",
      "rtl/sf_bi_merge.sv",
      "rtl/sf_power_ctrl.sv",
      "rtl/sf_counters.sv",
      "rtl/sf_reg_bridge.sv",
      "rtl/sf_ahb_regs.sv",
      "rtl/sf_sync_clear.sv",
      "rtl/sf_top.sv",
      "tb/sf_mem_inject_pkg.sv",
      "tb/fakeram_256x64.sv",
      "build/bench/tb/sf_ref_model.sv",
      "build/bench/tb/sf_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=victims",
      "+test=evict",
      "+test=stream",
      "+test=parity",
      "+test=power",
      "+test=reset_sf",
      "+test=reset_h",
      "+test=reset_min",
      "+test=random +seed=1",
      "+test=random +seed=2 +backpressure"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/specification.rst",
  "model": "build/bench/tb/sf_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sf_slice/setup.tcl",
    "sdc": [
      "constraints/sf_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
