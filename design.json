{
  "top": "mmu",
  "files": [
    "rtl/mmu_pkg.sv",
    "rtl/mmu_axi_slave.sv",
    "rtl/mmu_clock_gate.sv",
    "rtl/mmu_config.sv",
    "rtl/mmu_counters.sv",
    "rtl/mmu_fill_stage.sv",
    "rtl/mmu_giga_array.sv",
    "rtl/mmu_host_cache.sv",
    "rtl/mmu_inv_queue.sv",
    "rtl/mmu_inv_sequencer.sv",
    "rtl/mmu_lookup_pipe.sv",
    "rtl/mmu_merge.sv",
    "rtl/mmu_miss_queue.sv",
    "rtl/mmu_plru.sv",
    "rtl/mmu_regs.sv",
    "rtl/mmu_replay_queue.sv",
    "rtl/mmu_reset_sync.sv",
    "rtl/mmu_round_robin.sv",
    "rtl/mmu_slot_arbiter.sv",
    "rtl/mmu_sram_128x64.sv",
    "rtl/mmu_sram_256x128.sv",
    "rtl/mmu_tlb_way.sv",
    "rtl/mmu_walk_arbiter.sv",
    "rtl/mmu_walk_cache.sv",
    "rtl/mmu_walk_response.sv",
    "rtl/mmu_walk_unit.sv",
    "rtl/mmu_walker.sv",
    "rtl/mmu_way_select.sv",
    "rtl/mmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mmu_tb",
    "files": [
      "tb/mmu_ref_model.sv",
      "tb/mmu_l2_model.sv",
      "tb/mmu_axi_master.sv",
      "tb/mmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset,core_reset_axi",
      "+test=axi_reset",
      "+test=inv_race,queued_walk_inv,use_once,stale_after_handshake,walk_cache_write_race",
      "+test=nested_caches,splintered_pages,host_cache_write_race",
      "+test=hashed",
      "+test=faults,shared_walk_access",
      "+test=walk_stress",
      "+test=array_rules",
      "+test=registers",
      "+test=fill_stage",
      "+test=random_mix +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mmu_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mmu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "When Your LLM Trips the MMU, Part I and Part III"
    ]
  }
}
