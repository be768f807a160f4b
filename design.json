{
  "top": "osmanthus_dts",
  "files": [
    "rtl/dts_pkg.sv",
    "rtl/dts_apb_bridge.sv",
    "rtl/dts_bank_arb.sv",
    "rtl/dts_divider.sv",
    "rtl/dts_fe_fifo.sv",
    "rtl/dts_fe_stepper.sv",
    "rtl/dts_lane_bus.sv",
    "rtl/dts_lane_frontend.sv",
    "rtl/dts_lane_xlate.sv",
    "rtl/dts_ram_256x64.sv",
    "rtl/dts_ram_64x256.sv",
    "rtl/dts_regfile_128x64.sv",
    "rtl/dts_reset_sync.sv",
    "rtl/dts_sb_arbiter.sv",
    "rtl/dts_sb_decoder.sv",
    "rtl/dts_sb_entries.sv",
    "rtl/dts_sb_retire.sv",
    "rtl/dts_scoreboard.sv",
    "rtl/dts_slice.sv",
    "rtl/dts_slice_drain.sv",
    "rtl/dts_slice_fence.sv",
    "rtl/dts_slice_queue.sv",
    "rtl/dts_sync.sv",
    "rtl/dts_tlb.sv",
    "rtl/osmanthus_dts.sv"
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
      "tb/dts_ref_pkg.sv",
      "tb/dts_tb_pkg.sv",
      "tb/dts_tb_apb.sv",
      "tb/dts_tb_axi.sv",
      "tb/dts_tb_cpl.sv",
      "tb/dts_tb_iommu.sv",
      "tb/dts_tb_lane.sv",
      "tb/osmanthus_dts_tb.sv"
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
      "+test=core_reset",
      "+test=apb_reset",
      "+test=short_reset",
      "+test=short_presetn",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dts_ref_pkg.sv",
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
