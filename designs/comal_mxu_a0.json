{
  "top": "comal_mxu",
  "files": [
    "rtl/comal_pkg.sv",
    "rtl/comal_sync.sv",
    "rtl/comal_clock_gate.sv",
    "rtl/comal_sram_sp256x64.sv",
    "rtl/comal_sram_1r1w128x64.sv",
    "rtl/comal_fp8_decode.sv",
    "rtl/comal_fp8_multiplier.sv",
    "rtl/comal_fp16_align_add.sv",
    "rtl/comal_fp16_normalize.sv",
    "rtl/comal_pe.sv",
    "rtl/comal_array.sv",
    "rtl/comal_feed.sv",
    "rtl/comal_fp16_to_fixed.sv",
    "rtl/comal_rmw.sv",
    "rtl/comal_fixed_to_fp32.sv",
    "rtl/comal_drain.sv",
    "rtl/comal_seq.sv",
    "rtl/comal_regs.sv",
    "rtl/comal_mxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "comal_mxu_tb",
    "files": [
      "tb/comal_tb_pkg.sv",
      "tb/comal_mxu_tb.sv",
      "tb/models/asap7_icg.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=half",
      "+test=idle",
      "+test=formats",
      "+test=carry",
      "+test=short",
      "+test=packing",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/comal_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/comal_mxu_a0/config.tcl",
    "sdc": [
      "sdc/comal_mxu_1100.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_efficiency_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "COMAL_LOW_POWER"
  ]
}
