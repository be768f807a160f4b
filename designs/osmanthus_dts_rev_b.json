{
  "top": "osmanthus_dts",
  "files": [
    "build/rev_b/rtl/dts_pkg.sv",
    "build/rev_b/rtl/dts_apb_bridge.sv",
    "build/rev_b/rtl/dts_bank_arb.sv",
    "build/rev_b/rtl/dts_divider.sv",
    "build/rev_b/rtl/dts_fe_fifo.sv",
    "build/rev_b/rtl/dts_fe_stepper.sv",
    "build/rev_b/rtl/dts_lane_bus.sv",
    "build/rev_b/rtl/dts_lane_frontend.sv",
    "build/rev_b/rtl/dts_lane_xlate.sv",
    "build/rev_b/rtl/dts_ram_256x64.sv",
    "build/rev_b/rtl/dts_ram_64x256.sv",
    "build/rev_b/rtl/dts_regfile_128x64.sv",
    "build/rev_b/rtl/dts_reset_sync.sv",
    "build/rev_b/rtl/dts_sb_arbiter.sv",
    "build/rev_b/rtl/dts_sb_decoder.sv",
    "build/rev_b/rtl/dts_sb_entries.sv",
    "build/rev_b/rtl/dts_sb_retire.sv",
    "build/rev_b/rtl/dts_scoreboard.sv",
    "build/rev_b/rtl/dts_slice.sv",
    "build/rev_b/rtl/dts_slice_drain.sv",
    "build/rev_b/rtl/dts_slice_fence.sv",
    "build/rev_b/rtl/dts_slice_queue.sv",
    "build/rev_b/rtl/dts_sync.sv",
    "build/rev_b/rtl/dts_tlb.sv",
    "build/rev_b/rtl/osmanthus_dts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "osmanthus_dts_tb",
    "files": [
      "build/rev_b/tb/dts_ref_pkg.sv",
      "build/rev_b/tb/dts_tb_pkg.sv",
      "build/rev_b/tb/dts_tb_apb.sv",
      "build/rev_b/tb/dts_tb_axi.sv",
      "build/rev_b/tb/dts_tb_cpl.sv",
      "build/rev_b/tb/dts_tb_iommu.sv",
      "build/rev_b/tb/dts_tb_lane.sv",
      "build/rev_b/tb/osmanthus_dts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=axi",
      "+test=tlb",
      "+test=retire",
      "+test=arbiter",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=short_reset",
      "+test=short_presetn",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rev_b/tb/dts_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "dts_slice",
    "dts_scoreboard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/osmanthus_dts.mk",
    "sdc": [
      "constraints/osmanthus_dts.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
