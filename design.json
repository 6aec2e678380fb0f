{
  "top": "shaper",
  "files": [
    "rtl/shp_reset_sync.sv",
    "rtl/shp_clock_gate.sv",
    "rtl/shp_time_compare.sv",
    "rtl/shp_mbist_check.sv",
    "rtl/shp_sram_512x64.sv",
    "rtl/shp_sram_512x16.sv",
    "rtl/shp_sram_256x64.sv",
    "rtl/shp_sram_64x64.sv",
    "rtl/shp_heap_level.sv",
    "rtl/shp_heap.sv",
    "rtl/shp_gcra.sv",
    "rtl/shp_seq.sv",
    "rtl/shp_enq.sv",
    "rtl/shp_dep.sv",
    "rtl/shp_axi.sv",
    "rtl/shp_mbist_row.sv",
    "rtl/shp_mbist.sv",
    "rtl/shaper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axi_aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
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
    "top": "shaper_tb",
    "files": [
      "tb/shp_ref_model.sv",
      "tb/shaper_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ramp",
      "+test=heap_spacing",
      "+test=onecell",
      "+test=swap_window",
      "+test=resets",
      "+test=framer_reset",
      "+test=registers",
      "+test=random +seed=1 +rounds=2",
      "+test=enqueue_load",
      "+test=mbist",
      "+test=mbist_faults"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/shp_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_interval_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Research and Implementation of Multi-channel Flow Control Based on FPGA, Electronic Design Engineering, 2015, issue 6",
      "Research on Internal Flow Control Mechanisms of High-Performance Routers, master's thesis, National University of Defense Technology"
    ]
  }
}
