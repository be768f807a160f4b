{
  "top": "dts_slice",
  "files": [
    "build/rev_b/rtl/dts_pkg.sv",
    "build/rev_b/rtl/dts_slice.sv",
    "build/rev_b/rtl/dts_slice_queue.sv",
    "build/rev_b/rtl/dts_bank_arb.sv",
    "build/rev_b/rtl/dts_slice_drain.sv",
    "build/rev_b/rtl/dts_slice_fence.sv",
    "build/rev_b/rtl/dts_ram_256x64.sv",
    "build/rev_b/rtl/dts_regfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "osmanthus_dts_tb",
    "files": [
      "build/rev_b/rtl/dts_pkg.sv",
      "build/rev_b/rtl/dts_apb_bridge.sv",
      "build/rev_b/rtl/dts_divider.sv",
      "build/rev_b/rtl/dts_fe_fifo.sv",
      "build/rev_b/rtl/dts_fe_stepper.sv",
      "build/rev_b/rtl/dts_lane_bus.sv",
      "build/rev_b/rtl/dts_lane_frontend.sv",
      "build/rev_b/rtl/dts_lane_xlate.sv",
      "build/rev_b/rtl/dts_ram_64x256.sv",
      "build/rev_b/rtl/dts_reset_sync.sv",
      "build/rev_b/rtl/dts_sb_arbiter.sv",
      "build/rev_b/rtl/dts_sb_decoder.sv",
      "build/rev_b/rtl/dts_sb_entries.sv",
      "build/rev_b/rtl/dts_sb_retire.sv",
      "build/rev_b/rtl/dts_scoreboard.sv",
      "build/rev_b/rtl/dts_sync.sv",
      "build/rev_b/rtl/dts_tlb.sv",
      "build/rev_b/rtl/osmanthus_dts.sv",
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
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=axi",
      "+test=tlb",
      "+test=retire",
      "+test=wrap",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=arbiter",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rev_b/tb/dts_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dts_slice.mk",
    "sdc": [
      "constraints/dts_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
