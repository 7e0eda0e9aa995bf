{
  "top": "novara_rpl",
  "files": [
    "rtl/rpl_sync.sv",
    "rtl/rpl_reset_sync.sv",
    "rtl/rpl_clock_gate.sv",
    "rtl/rpl_payload_ram.sv",
    "rtl/rpl_link_ram.sv",
    "rtl/rpl_slot_tracker.sv",
    "rtl/rpl_matrix.sv",
    "rtl/rpl_cancel_picker.sv",
    "rtl/rpl_list_bank.sv",
    "rtl/rpl_list_walker.sv",
    "rtl/rpl_list_manager.sv",
    "rtl/rpl_reissue.sv",
    "rtl/rpl_mbist.sv",
    "rtl/rpl_ring_core.sv",
    "rtl/rpl_ring_node.sv",
    "rtl/novara_rpl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_novara_rpl",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/rpl_ref_model.sv",
      "tb/rpl_ring_model.sv",
      "tb/tb_novara_rpl.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards",
      "+test=double_miss",
      "+test=slot_exhaust",
      "+test=fill_reuse",
      "+test=storage_full",
      "+test=long_chain",
      "+test=workload",
      "+test=virus",
      "+test=bist",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rpl_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_950.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
