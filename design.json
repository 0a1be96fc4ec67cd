{
  "top": "l4lb_rewrite",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/apb_regs.sv",
    "rtl/table_write_sync.sv",
    "rtl/pipe_ctrl.sv",
    "rtl/ingress_stage.sv",
    "rtl/hash_unit.sv",
    "rtl/head_pipe.sv",
    "rtl/vip_match.sv",
    "rtl/pool_array.sv",
    "rtl/member_select.sv",
    "rtl/dip_table.sv",
    "rtl/header_builder.sv",
    "rtl/insert_shifter.sv",
    "rtl/egress_stage.sv",
    "rtl/l4lb_rewrite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l4lb_tb",
    "files": [
      "tb/l4lb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/rewrite_vectors.hex",
      "tests/cases/rewrite_vectors.count"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=flip",
      "+test=vectors",
      "+test=checksum",
      "+test=members",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=apb_reset_traffic",
      "+test=families",
      "+test=vip_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/l4lb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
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
    "figure": "bench_heads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
