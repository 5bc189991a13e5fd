{
  "top": "sf_top",
  "files": [
    "build/eco/src/rtl/sf_pkg.sv",
    "build/eco/src/rtl/sf_clock_gate.sv",
    "build/eco/src/rtl/sf_sync.sv",
    "build/eco/src/rtl/sf_reset_sync.sv",
    "build/eco/src/rtl/sf_sram.sv",
    "build/eco/src/rtl/sf_req_queue.sv",
    "build/eco/src/rtl/sf_bank.sv",
    "build/eco/src/rtl/sf_update.sv",
    "build/eco/src/rtl/sf_rsp_queue.sv",
    "build/eco/src/rtl/sf_bi_queue.sv",
    "build/eco/src/rtl/sf_sweep.sv",
    "build/eco/src/rtl/sf_slice.sv",
    "build/eco/src/rtl/sf_clamp.sv",
    "build/eco/src/rtl/sf_rr_arbiter.sv",
    "build/eco/src/rtl/sf_ingress.sv",
    "build/eco/src/rtl/sf_router.sv",
    "build/eco/src/rtl/sf_rsp_fifo.sv",
    "build/eco/src/rtl/sf_rsp_xbar.sv",
    "build/eco/src/rtl/sf_bi_merge.sv",
    "build/eco/src/rtl/sf_power_ctrl.sv",
    "build/eco/src/rtl/sf_counters.sv",
    "build/eco/src/rtl/sf_reg_bridge.sv",
    "build/eco/src/rtl/sf_ahb_regs.sv",
    "build/eco/src/rtl/sf_sync_clear.sv",
    "build/eco/src/rtl/sf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sf",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_sf_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sf_tb",
    "files": [
      "build/eco/src/tb/sf_mem_inject_pkg.sv",
      "build/eco/src/tb/fakeram_256x64.sv",
      "build/eco/src/tb/sf_ref_model.sv",
      "build/eco/src/tb/sf_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=victims",
      "+test=evict",
      "+test=stream,workload +broadcast",
      "+test=parity",
      "+test=power,broadcast",
      "+test=reset_sf",
      "+test=reset_h",
      "+test=reset_min,broadcast_reset",
      "+test=random +seed=1",
      "+test=random +seed=2 +backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/sf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "sf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sf_top/setup.tcl",
    "sdc": [
      "constraints/sf_top/func.sdc"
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