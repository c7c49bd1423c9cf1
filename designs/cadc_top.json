{
  "top": "cadc_top",
  "files": [
    "rtl/cadc_sync.sv",
    "rtl/cadc_icg.sv",
    "rtl/cadc_clkmux.sv",
    "rtl/cadc_sram_256x32.sv",
    "rtl/cadc_col.sv",
    "rtl/cadc_part.sv",
    "rtl/cadc_clkrst.sv",
    "rtl/cadc_regs.sv",
    "rtl/cadc_seq.sv",
    "rtl/cadc_bcast.sv",
    "rtl/cadc_rowbuf.sv",
    "rtl/cadc_fmt.sv",
    "rtl/cadc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 33.3333,
      "target_ns": 33.3333
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cadc_tb",
    "files": [
      "model/cadc_model.sv",
      "tb/cadc_tb.sv"
    ],
    "inc": ["tb"],
    "plusargs": [
      "+test=workload",
      "+test=ramps +seed=2",
      "+test=stream +seed=3",
      "+test=registers +seed=4",
      "+test=settings +seed=5",
      "+test=midrow +seed=6",
      "+test=resets +seed=7",
      "+test=sweep +seed=8",
      "+test=handover +seed=10",
      "+test=chatter +seed=11",
      "+test=registers +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=testmode +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cadc_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "pll_4ph",
    "cadc_part"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/cadc_top/settings.tcl",
    "sdc": [
      "constraints/cadc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles_m4",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
