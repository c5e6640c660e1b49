{
  "top": "xre",
  "files": [
    "rtl/xre_sync.sv",
    "rtl/xre_reset_sync.sv",
    "rtl/xre_clock_gate.sv",
    "rtl/xre_sram_256x128.sv",
    "rtl/xre_sram_128x64.sv",
    "rtl/xre_sram_256x32.sv",
    "rtl/xre_sram_256x64.sv",
    "rtl/xre_crc32c.sv",
    "rtl/xre_ingress.sv",
    "rtl/xre_xbar.sv",
    "rtl/xre_bank.sv",
    "rtl/xre_gather.sv",
    "rtl/xre_egress.sv",
    "rtl/xre_slots.sv",
    "rtl/xre_walker.sv",
    "rtl/xre_hostq.sv",
    "rtl/xre_mapq.sv",
    "rtl/xre_regs.sv",
    "rtl/xre_cdc.sv",
    "rtl/xre.sv"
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
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "xre_tb",
    "files": [
      "model/xre_model_pkg.sv",
      "tb/xre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=four_first",
      "+test=four_last",
      "+test=collide",
      "+test=host",
      "+test=backpressure",
      "+test=errors",
      "+test=remap",
      "+test=apb",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xre_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
