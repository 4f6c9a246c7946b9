{
  "top": "comal_mxu",
  "files": [
    "build/comal_mxu_b1/source/rtl/comal_pkg.sv",
    "build/comal_mxu_b1/source/rtl/comal_sync.sv",
    "build/comal_mxu_b1/source/rtl/comal_clock_gate.sv",
    "build/comal_mxu_b1/source/rtl/comal_sram_sp256x64.sv",
    "build/comal_mxu_b1/source/rtl/comal_sram_sp128x64.sv",
    "build/comal_mxu_b1/source/rtl/comal_sram_1r1w128x64.sv",
    "build/comal_mxu_b1/source/rtl/comal_fp8_decode.sv",
    "build/comal_mxu_b1/source/rtl/comal_fp8_multiplier.sv",
    "build/comal_mxu_b1/source/rtl/comal_fp16_align_add.sv",
    "build/comal_mxu_b1/source/rtl/comal_fp16_normalize.sv",
    "build/comal_mxu_b1/source/rtl/comal_pe.sv",
    "build/comal_mxu_b1/source/rtl/comal_array.sv",
    "build/comal_mxu_b1/source/rtl/comal_feed.sv",
    "build/comal_mxu_b1/source/rtl/comal_fp16_to_fixed.sv",
    "build/comal_mxu_b1/source/rtl/comal_rmw.sv",
    "build/comal_mxu_b1/source/rtl/comal_fixed_to_fp32.sv",
    "build/comal_mxu_b1/source/rtl/comal_drain.sv",
    "build/comal_mxu_b1/source/rtl/comal_seq.sv",
    "build/comal_mxu_b1/source/rtl/comal_regs.sv",
    "build/comal_mxu_b1/source/rtl/comal_mxu.sv"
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
      "build/comal_mxu_b1/source/tests/cases",
      "build/comal_mxu_b1/source/tests/rounding"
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
  "model": "build/comal_mxu_b1/source/model/comal_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/comal_mxu_b1/config.tcl",
    "sdc": [
      "sdc/comal_mxu_b0.sdc"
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
    "COMAL_LOW_POWER",
    "COMAL_A_BANK_128"
  ]
}
