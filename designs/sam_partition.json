{
  "top": "sam_partition",
  "files": [
    "rtl/sam_pkg.sv",
    "rtl/sam_clock_gate.sv",
    "rtl/sam_sram_1p_256x48.sv",
    "rtl/sam_partition_seq.sv",
    "rtl/sam_partition_cfg.sv",
    "rtl/sam_mac_column.sv",
    "rtl/sam_best_tree.sv",
    "rtl/sam_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sam_partition_tb",
    "files": [
      "tb/sam_tb_pkg.sv",
      "tb/sam_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=range",
      "+test=config",
      "+test=winners",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=overlap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/sam_partition.sdc"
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
