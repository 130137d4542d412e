{
  "top": "vsw_top",
  "files": [
    "rtl/vsw_pkg.sv",
    "rtl/vsw_clock_gate.sv",
    "rtl/vsw_tile_in.sv",
    "rtl/vsw_edge_terms.sv",
    "rtl/vsw_edge.sv",
    "rtl/vsw_enc.sv",
    "rtl/vsw_slot_queue.sv",
    "rtl/vsw_bank_arbiter.sv",
    "rtl/vsw_oq.sv",
    "rtl/vsw_tile.sv",
    "rtl/vsw_wcb_ram.sv",
    "rtl/vsw_ptr_ram.sv",
    "rtl/vsw_link_in.sv",
    "rtl/vsw_bcast.sv",
    "rtl/vsw_merge.sv",
    "rtl/vsw_wcb.sv",
    "rtl/vsw_drain.sv",
    "rtl/vsw_ptr.sv",
    "rtl/vsw_axi_wr.sv",
    "rtl/vsw_cfg.sv",
    "rtl/vsw_cfg_cmd.sv",
    "rtl/vsw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vsw_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/vsw_tb_axi_mem.sv",
      "tb/vsw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=pass_end",
      "+test=lockstep",
      "+test=dense",
      "+test=axi_stress",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=back_to_back",
      "+test=reset_pulse +case=cfg_reset",
      "+test=reset_accept +case=cfg_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vsw_model.py",
  "macros": [
    "vsw_tile",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vsw_top/config.mk",
    "sdc": [
      "constraints/vsw_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prims_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
