{
  "top": "rcd",
  "files": [
    "rtl/rcd_cg.sv",
    "rtl/rcd_ram.sv",
    "rtl/rcd_adc_in.sv",
    "rtl/rcd_eq.sv",
    "rtl/rcd_tr.sv",
    "rtl/rcd_bmu.sv",
    "rtl/rcd_acs.sv",
    "rtl/rcd_pm.sv",
    "rtl/rcd_descr.sv",
    "rtl/rcd_axi.sv",
    "rtl/rcd_csr.sv",
    "rtl/rcd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rcd_tb",
    "files": [
      "tb/rcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=reads",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi_regs",
      "+test=config_stream",
      "+test=restart",
      "+test=sync_mark",
      "+test=main_tap8",
      "+test=main_tap6",
      "+test=saturation",
      "+test=noise"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rcd_model.py",
  "macros": [
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rcd_func.sdc",
      "constraints/rcd_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_clock",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Achieving 550 MHz in an ASIC Methodology"
    ]
  }
}
