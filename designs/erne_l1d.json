{
  "top": "erne_l1d",
  "files": [
    "rtl/erne_l1d_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_32x46.sv",
    "rtl/sram_256x64.sv",
    "rtl/part_bank.sv",
    "rtl/part_buffer.sv",
    "rtl/part_crossbar.sv",
    "rtl/erne_l1d_part.sv",
    "rtl/l1d_clear.sv",
    "rtl/l1d_coalescer.sv",
    "rtl/l1d_coalescer_choice.sv",
    "rtl/l1d_coalescer_group.sv",
    "rtl/l1d_coalescer_match.sv",
    "rtl/l1d_compare.sv",
    "rtl/l1d_config.sv",
    "rtl/l1d_fill_input.sv",
    "rtl/l1d_issue.sv",
    "rtl/l1d_l2req_queue.sv",
    "rtl/l1d_miss_table.sv",
    "rtl/l1d_mmu_port.sv",
    "rtl/l1d_probe.sv",
    "rtl/l1d_replay_queue.sv",
    "rtl/l1d_return.sv",
    "rtl/l1d_return_north.sv",
    "rtl/l1d_return_slot.sv",
    "rtl/l1d_shootdown.sv",
    "rtl/l1d_store_buffer.sv",
    "rtl/l1d_tag_bank.sv",
    "rtl/l1d_utlb.sv",
    "rtl/erne_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mmu",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mmu_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erne_l1d_tb",
    "files": [
      "tb/l1d_ref_model.sv",
      "tb/l1d_l2_model.sv",
      "tb/l1d_tlb_model.sv",
      "tb/l1d_mmu_model.sv",
      "tb/l1d_lsu_driver.sv",
      "tb/erne_l1d_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=rmw",
      "+test=credits",
      "+test=shootdown",
      "+test=tlb",
      "+test=config",
      "+test=reset_core",
      "+test=reset_mmu",
      "+test=random +seed=1",
      "+test=random +seed=2 +batches=60",
      "+test=random +seed=3 +batches=60"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/l1d_ref_model.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x64",
    "erne_l1d_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/erne_l1d/config.mk",
    "sdc": [
      "flow/constraints/erne_l1d_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": 10
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
