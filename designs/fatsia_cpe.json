{
  "top": "fatsia_cpe",
  "files": [
    "rtl/cpe_pkg.sv",
    "rtl/cpe_cap_parser.sv",
    "rtl/cpe_clk_gate.sv",
    "rtl/cpe_cpl_rx.sv",
    "rtl/cpe_cpl_store.sv",
    "rtl/cpe_ctx_store.sv",
    "rtl/cpe_lookup.sv",
    "rtl/cpe_mem_clk_gate.sv",
    "rtl/cpe_post.sv",
    "rtl/cpe_reg_if.sv",
    "rtl/cpe_regfile_128x64.sv",
    "rtl/cpe_regs.sv",
    "rtl/cpe_rsp_builder.sv",
    "rtl/cpe_rst_sync.sv",
    "rtl/cpe_sram_256x128.sv",
    "rtl/cpe_sram_256x64.sv",
    "rtl/cpe_sram_64x256.sv",
    "rtl/cpe_stage_buf.sv",
    "rtl/cpe_sweeper.sv",
    "rtl/cpe_sync.sv",
    "rtl/cpe_tag_table.sv",
    "rtl/fatsia_cpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fatsia_cpe_tb",
    "files": [
      "tb/cpe_ref_model.sv",
      "tb/fatsia_cpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=duplicates",
      "+test=errors",
      "+test=fullset",
      "+test=sweeper",
      "+test=wrap",
      "+test=backpressure",
      "+test=inorder",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cpe_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cmd_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Operations on Numbers"
    ]
  }
}