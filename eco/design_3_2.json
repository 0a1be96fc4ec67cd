{
  "top": "l4lb_rewrite",
  "files": [
    "build/rtl_3_2/rtl/sync_2ff.sv",
    "build/rtl_3_2/rtl/reset_sync.sv",
    "build/rtl_3_2/rtl/clock_gate.sv",
    "build/rtl_3_2/rtl/sram_256x128.sv",
    "build/rtl_3_2/rtl/sram_256x64.sv",
    "build/rtl_3_2/rtl/sram_64x256.sv",
    "build/rtl_3_2/rtl/apb_regs.sv",
    "build/rtl_3_2/rtl/table_write_sync.sv",
    "build/rtl_3_2/rtl/pipe_ctrl.sv",
    "build/rtl_3_2/rtl/ingress_stage.sv",
    "build/rtl_3_2/rtl/hash_unit.sv",
    "build/rtl_3_2/rtl/head_pipe.sv",
    "build/rtl_3_2/rtl/vip_match.sv",
    "build/rtl_3_2/rtl/pool_array.sv",
    "build/rtl_3_2/rtl/member_select.sv",
    "build/rtl_3_2/rtl/dip_table.sv",
    "build/rtl_3_2/rtl/header_builder.sv",
    "build/rtl_3_2/rtl/insert_shifter.sv",
    "build/rtl_3_2/rtl/egress_stage.sv",
    "build/rtl_3_2/rtl/l4lb_rewrite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/tb_3_2/l4lb_tb.sv"
    ],
    "inc": [
      "build/tb_3_2"
    ],
    "data": [
      "tests/cases/rewrite_vectors_3_1.hex",
      "tests/cases/rewrite_vectors_3_1.count",
      "tests/cases/icmpv6_vectors_3_1.hex",
      "tests/cases/icmpv6_vectors_3_1.count"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +release=3.1",
      "+test=backpressure,write_order +release=3.1",
      "+test=flip,write_hitless +release=3.1",
      "+test=vectors,icmpv6 +release=3.1",
      "+test=checksum,families +release=3.1",
      "+test=members +release=3.1",
      "+test=apb_reset +release=3.1",
      "+test=core_reset,write_reset +release=3.1",
      "+test=apb_reset_traffic +release=3.1",
      "+test=vip_sweep +release=3.1",
      "+test=outer_tos +release=3.1",
      "+test=source_port +release=3.1"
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
    "config": "flow/config_3_0.mk",
    "sdc": [
      "constraints/func_3_0.sdc"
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
