{
  "top": "vsw_tile",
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
    "rtl/vsw_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vsw_tb",
    "files": [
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
      "rtl/vsw_top.sv",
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
    "instance": "dut.u_tile0",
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
      "+test=back_to_back"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vsw_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/vsw_tile/config.mk",
    "sdc": [
      "constraints/vsw_tile_func.sdc"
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
