{
  "top": "knysna_rp",
  "files": [
    "rtl/rp_sync.sv",
    "rtl/rp_reset_sync.sv",
    "rtl/rp_clock_gate.sv",
    "rtl/rp_fifo_ram.sv",
    "rtl/rp_table_ram.sv",
    "rtl/rp_bank_ram.sv",
    "rtl/rp_ingress.sv",
    "rtl/rp_framing.sv",
    "rtl/rp_tokenizer.sv",
    "rtl/rp_matcher.sv",
    "rtl/rp_varint_lane.sv",
    "rtl/rp_decode.sv",
    "rtl/rp_scatter.sv",
    "rtl/rp_regs_front.sv",
    "rtl/rp_regs.sv",
    "rtl/knysna_rp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9411,
      "target_ns": 0.9411
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "knysna_rp_tb",
    "files": [
      "tb/knysna_rp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=int64",
      "+test=schema",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=errors",
      "+test=offsets",
      "+test=regs",
      "+test=core_reset",
      "+test=front_reset",
      "+test=both_resets +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/knysna_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_float_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
