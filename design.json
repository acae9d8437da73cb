{
  "top": "mauke_dct",
  "files": [
    "rtl/mauke_pkg.sv",
    "rtl/mauke_vlc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/mb_input.sv",
    "rtl/mb_reader.sv",
    "rtl/dct_row.sv",
    "rtl/transpose.sv",
    "rtl/dct_col.sv",
    "rtl/quantizer.sv",
    "rtl/level_store.sv",
    "rtl/bit_counter.sv",
    "rtl/dct_path.sv",
    "rtl/decision.sv",
    "rtl/readout.sv",
    "rtl/core_ctrl.sv",
    "rtl/ring_node.sv",
    "rtl/mbist.sv",
    "rtl/mauke_dct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.042,
      "target_ns": 7.042
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mauke_dct_tb",
    "files": [
      "tb/sram_fault_pkg.sv",
      "tb/mauke_dct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=pictures",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=3",
      "+test=reset_cdc",
      "+test=extremes",
      "+test=stop_last",
      "+test=align"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mauke_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "macroblocks_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
