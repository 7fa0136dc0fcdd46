{
  "top": "mps_part",
  "files": [
    "rtl/mps_pkg.sv",
    "rtl/mps_sync.sv",
    "rtl/mps_clock_gate.sv",
    "rtl/mps_sram_2p512x32.sv",
    "rtl/mps_lane.sv",
    "rtl/mps_group_cfg.sv",
    "rtl/mps_binner.sv",
    "rtl/mps_merge.sv",
    "rtl/mps_bank.sv",
    "rtl/mps_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mps_tb",
    "files": [
      "rtl/mps_clock_reset.sv",
      "rtl/mps_lane_ingress.sv",
      "rtl/mps_xbar.sv",
      "rtl/mps_drain.sv",
      "rtl/mps_axil.sv",
      "rtl/mps_regs.sv",
      "rtl/mps_top.sv",
      "model/mps_model.sv",
      "tb/mps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=map_rewrite",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=both_resets",
      "+test=stream",
      "+test=binning",
      "+test=saturation",
      "+test=control",
      "+test=credit",
      "+test=allocator"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mps_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/synth/part.mk",
    "sdc": [
      "constraints/mps_part.sdc"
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
