{
  "top": "tl1_top",
  "files": [
    "rtl/tl1_clock_gate.sv",
    "rtl/tl1_reset_sync.sv",
    "rtl/tl1_tag_sram.sv",
    "rtl/tl1_data_sram.sv",
    "rtl/tl1_slot_mirror.sv",
    "rtl/tl1_fill_buffer.sv",
    "rtl/tl1_texel_xbar.sv",
    "rtl/tl1_bank_group.sv",
    "rtl/tl1_admit.sv",
    "rtl/tl1_tag_stage.sv",
    "rtl/tl1_miss_table.sv",
    "rtl/tl1_slot_table.sv",
    "rtl/tl1_return_stage.sv",
    "rtl/tl1_core_ctrl.sv",
    "rtl/tl1_ctrl_regs.sv",
    "rtl/tl1_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ctrl_clk", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tl1_tb",
    "files": [
      "model/tl1_ref_model.sv",
      "tb/tl1_tb_pkg.sv",
      "tb/tl1_clock_source.sv",
      "tb/tl1_quad_source.sv",
      "tb/tl1_texture_filter.sv",
      "tb/tl1_miss_sink.sv",
      "tb/tl1_fill_source.sv",
      "tb/tl1_axi_master.sv",
      "tb/tl1_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=quarter_load",
      "+test=idle",
      "+test=hit_stream",
      "+test=drain",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=control",
      "+test=hazards",
      "+test=reserved_hit,reserved_ways,starvation",
      "+test=pass_counts,control_reset_valids"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tl1_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x28", "tl1_bank_group"],
  "platform": "asap7",
  "flow": {"config": "flow/tl1_top/config.mk", "sdc": ["constraints/tl1_top.sdc"]},
  "goal": {"figure": "bench_max_hit_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
