{
  "top": "nhr_top",
  "files": [
    "rtl/nhr_pkg.sv",
    "rtl/nhr_sync.sv",
    "rtl/nhr_clock_gate.sv",
    "rtl/nhr_sram_256x64.sv",
    "rtl/nhr_sram_256x34.sv",
    "rtl/nhr_sram_256x32.sv",
    "rtl/nhr_sram_128x64.sv",
    "rtl/nhr_flow_hash.sv",
    "rtl/nhr_table_walk.sv",
    "rtl/nhr_ecmp_select.sv",
    "rtl/nhr_template_store.sv",
    "rtl/nhr_header_builder.sv",
    "rtl/nhr_output_stage.sv",
    "rtl/nhr_cfg_slave.sv",
    "rtl/nhr_mbist.sv",
    "rtl/nhr_pipe.sv",
    "rtl/nhr_part_south.sv",
    "rtl/nhr_part_west.sv",
    "rtl/nhr_reset_pipe.sv",
    "rtl/nhr_cfg_decoder.sv",
    "rtl/nhr_template_master.sv",
    "rtl/nhr_reply_gather.sv",
    "rtl/nhr_tap.sv",
    "rtl/nhr_bist_ctrl.sv",
    "rtl/nhr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nhr_tb",
    "files": [
      "tb/nhr_ref_model.sv",
      "tb/nhr_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=2",
      "+test=config",
      "+test=spacing",
      "+test=template_live",
      "+test=exceptions",
      "+test=collision",
      "+test=reset",
      "+test=trst",
      "+test=bist",
      "+test=bist_fault +sram_fault=g_south[0]:u_vni|g_south[1]:u_next_hop0|g_south[2]:u_next_hop1|g_south[3]:u_endpoint|g_south[4]:u_group|g_west[5]:u_member|g_west[6]:u_rewrite|g_west[7]:u_group",
      "+test=scan +sram_fault=g_south[1]:u_group|g_south[4]:u_vni|g_west[6]:u_rewrite"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/nhr_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "nhr_part_south",
    "nhr_part_west"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nhr_top/config.mk",
    "sdc": [
      "sdc/nhr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Testing 3D Chips Containing Through-Silicon Vias"
    ]
  }
}