{
  "top": "erne_l1d",
  "files": [
    "rtl/erne_l1d_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_32x46.sv",
    "rtl/sram_256x64.sv",
    "rtl/erne_l1d_part.sv",
    "rtl/l1d_coalescer.sv",
    "rtl/l1d_config.sv",
    "rtl/l1d_return.sv",
    "rtl/l1d_return_north.sv",
    "rtl/l1d_utlb.sv",
    "rtl/l1d_mmu_port.sv",
    "rtl/l1d_shootdown.sv",
    "rtl/l1d_l2req_queue.sv",
    "rtl/erne_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_mmu", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_mmu_n", "active": "low", "sync": false}],
  "bench": {
    "top": "erne_l1d_tb",
    "files": ["tb/erne_l1d_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/l1d_ref_model.sv",
  "macros": ["fakeram_32x46", "fakeram_256x64", "erne_l1d_part"],
  "platform": "asap7",
  "flow": {"config": "flow/erne_l1d/config.mk", "sdc": ["flow/constraints/erne_l1d.func.sdc"]},
  "goal": {"figure": "bench_hit_latency_cycles", "claimed": 10},
  "lineage": {"kind": "own", "documents": []}
}
