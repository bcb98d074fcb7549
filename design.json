{
  "top": "mirissa_oqu",
  "files": [
    "rtl/mirissa_oqu.sv",
    "rtl/oqu_ahb_reset.sv",
    "rtl/oqu_ahb_slave.sv",
    "rtl/oqu_carry_save_adder.sv",
    "rtl/oqu_clock_gate.sv",
    "rtl/oqu_count.sv",
    "rtl/oqu_depth_test.sv",
    "rtl/oqu_issue.sv",
    "rtl/oqu_lane.sv",
    "rtl/oqu_plane_setup.sv",
    "rtl/oqu_plane_store.sv",
    "rtl/oqu_query_table.sv",
    "rtl/oqu_regfile_128x64.sv",
    "rtl/oqu_regfile_64x64.sv",
    "rtl/oqu_regs.sv",
    "rtl/oqu_sync2.sv",
    "rtl/oqu_tile_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mirissa_oqu_tb",
    "files": [
      "tb/mirissa_oqu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=tile",
      "+test=queries",
      "+test=ahb",
      "+test=planes",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oqu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "hazard_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
