{
  "top": "tropea_sam",
  "files": [
    "rtl/sam_pkg.sv",
    "rtl/sam_apb.sv",
    "rtl/sam_best_tree.sv",
    "rtl/sam_broadcast.sv",
    "rtl/sam_cfg_engine.sv",
    "rtl/sam_classify.sv",
    "rtl/sam_clock_gate.sv",
    "rtl/sam_core.sv",
    "rtl/sam_core_port.sv",
    "rtl/sam_core_regs.sv",
    "rtl/sam_label_alias.sv",
    "rtl/sam_label_argmax.sv",
    "rtl/sam_label_ids.sv",
    "rtl/sam_labeler.sv",
    "rtl/sam_mac_column.sv",
    "rtl/sam_merge.sv",
    "rtl/sam_partition.sv",
    "rtl/sam_partition_cfg.sv",
    "rtl/sam_partition_seq.sv",
    "rtl/sam_pixel_in.sv",
    "rtl/sam_record_out.sv",
    "rtl/sam_reset_flag.sv",
    "rtl/sam_reset_sync.sv",
    "rtl/sam_result_fifo.sv",
    "rtl/sam_revision.sv",
    "rtl/sam_rsqrt.sv",
    "rtl/sam_sram_1p_256x16.sv",
    "rtl/sam_sram_1p_256x48.sv",
    "rtl/sam_sram_1p_256x64.sv",
    "rtl/sam_sram_1p_64x64.sv",
    "rtl/sam_sram_2p_256x16.sv",
    "rtl/sam_sync.sv",
    "rtl/tropea_sam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "tropea_sam_tb",
    "files": [
      "tb/sam_tb_pkg.sv",
      "tb/tropea_sam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=classify",
      "+test=objects",
      "+test=fill",
      "+test=backpressure",
      "+test=framing",
      "+test=config",
      "+test=resets +seed=1",
      "+test=dark",
      "+test=disable",
      "+test=classify +case=saturation",
      "+test=idle_irq"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sam_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "sam_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/tropea_sam.sdc"
    ]
  },
  "goal": {
    "figure": "lines_per_second",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
