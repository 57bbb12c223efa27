{
  "top": "monowai_sic",
  "files": [
    "rtl/common/sic_clock_buffer.sv",
    "rtl/common/sic_clock_gate.sv",
    "rtl/common/sic_clock_mux.sv",
    "rtl/common/sic_reset_sync.sv",
    "rtl/common/sic_sram_256x32.sv",
    "rtl/common/sic_sram_512x64.sv",
    "rtl/common/sic_sram_64x64.sv",
    "rtl/common/sic_sync2.sv",
    "rtl/stage/sic_stage_codegen.sv",
    "rtl/stage/sic_stage_despread.sv",
    "rtl/stage/sic_stage_east.sv",
    "rtl/stage/sic_stage_input.sv",
    "rtl/stage/sic_stage_north.sv",
    "rtl/stage/sic_stage_regen.sv",
    "rtl/stage/sic_stage_sequencer.sv",
    "rtl/stage/sic_stage_south.sv",
    "rtl/stage/sic_stage_spread.sv",
    "rtl/stage/sic_stage.sv",
    "rtl/top/sic_pll_stub.sv",
    "rtl/top/sic_async_fifo.sv",
    "rtl/top/sic_chip_timer.sv",
    "rtl/top/sic_reset_edge.sv",
    "rtl/top/sic_clock_reset.sv",
    "rtl/top/sic_event_stretch.sv",
    "rtl/top/sic_north_spine.sv",
    "rtl/top/sic_register_file.sv",
    "rtl/top/sic_residual_egress.sv",
    "rtl/top/sic_rot_meter.sv",
    "rtl/top/sic_sample_path.sv",
    "rtl/top/sic_south_spine.sv",
    "rtl/top/monowai_sic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 50.862,
      "target_ns": 50.862
    },
    {
      "port": "clk_mdmn",
      "period_ns": 25.431,
      "target_ns": 25.431
    },
    {
      "port": "clk_mdms",
      "period_ns": 25.431,
      "target_ns": 25.431
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pll_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mdmn_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mdms_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "monowai_sic_tb",
    "files": [
      "tb/monowai_sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/revision02",
      "tests/cases/early_commit"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delay_extremes",
      "+test=commit",
      "+test=delay_jump+push_strobes",
      "+test=partial_update",
      "+test=late_commit+presync_commit",
      "+test=axi+rot_flag+revision_id",
      "+test=resets_alone+rot_resets",
      "+test=reset_edges+rot_resets_together",
      "+test=reset_sweep+push_in_reset",
      "+test=shift+clock_stop",
      "+test=rate+rot_latch+rot_pair"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sic_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "sic_pll",
    "sic_stage"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/monowai_sic.cfg",
    "sdc": [
      "constraints/monowai_sic_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_chip",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
