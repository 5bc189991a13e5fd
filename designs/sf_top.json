{
  "top": "sf_top",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_reset_sync.sv",
    "rtl/sf_sram.sv",
    "rtl/sf_req_queue.sv",
    "rtl/sf_bank.sv",
    "rtl/sf_update.sv",
    "rtl/sf_rsp_queue.sv",
    "rtl/sf_bi_queue.sv",
    "rtl/sf_sweep.sv",
    "rtl/sf_slice.sv",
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
    "rtl/sf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sf", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_sf_n", "active": "low", "sync": false},
  "bench": {
    "top": "sf_tb",
    "files": ["tb/sf_mem_inject_pkg.sv", "tb/fakeram_256x64.sv", "build/bench/tb/sf_ref_model.sv", "build/bench/tb/sf_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering,wake_order",
      "+test=victims",
      "+test=evict",
      "+test=stream,workload +broadcast",
      "+test=parity,reset_hold",
      "+test=power,broadcast",
      "+test=reset_sf",
      "+test=reset_h",
      "+test=reset_min,broadcast_reset",
      "+test=random +seed=1",
      "+test=random +seed=2 +backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bench/tb/sf_ref_model.sv",
  "macros": ["fakeram_256x64", "sf_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/sf_top/setup.tcl", "sdc": ["constraints/sf_top/func.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
