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
  "clocks": [{"port": "clk_sf", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "slice_rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/sf_slice/setup.tcl", "sdc": ["constraints/sf_slice/func.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
