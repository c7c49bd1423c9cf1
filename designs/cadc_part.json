{
  "top": "cadc_part",
  "files": [
    "rtl/cadc_sync.sv",
    "rtl/cadc_icg.sv",
    "rtl/cadc_col.sv",
    "rtl/cadc_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ph0",
      "period_ns": 8.3333,
      "target_ns": 8.3333
    },
    {
      "port": "clk_ph1",
      "period_ns": 8.3333,
      "target_ns": 8.3333
    },
    {
      "port": "clk_ph2",
      "period_ns": 8.3333,
      "target_ns": 8.3333
    },
    {
      "port": "clk_ph3",
      "period_ns": 8.3333,
      "target_ns": 8.3333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cadc_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/cadc_clkmux.sv",
      "rtl/cadc_sram_256x32.sv",
      "rtl/cadc_clkrst.sv",
      "rtl/cadc_regs.sv",
      "rtl/cadc_seq.sv",
      "rtl/cadc_bcast.sv",
      "rtl/cadc_rowbuf.sv",
      "rtl/cadc_fmt.sv",
      "rtl/cadc_top.sv",
      "model/cadc_model.sv",
      "tb/cadc_tb.sv"
    ],
    "inc": ["tb"],
    "plusargs": [
      "+test=workload +period_ns=33.3333",
      "+test=ramps +seed=2 +period_ns=33.3333",
      "+test=stream +seed=3 +period_ns=33.3333",
      "+test=registers +seed=4 +period_ns=33.3333",
      "+test=settings +seed=5 +period_ns=33.3333",
      "+test=midrow +seed=6 +period_ns=33.3333",
      "+test=resets +seed=7 +period_ns=33.3333",
      "+test=sweep +seed=8 +period_ns=33.3333",
      "+test=handover +seed=10 +period_ns=33.3333",
      "+test=chatter +seed=11 +period_ns=33.3333",
      "+test=registers +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +period_ns=33.3333",
      "+test=testmode +seed=12 +period_ns=33.3333"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cadc_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/cadc_part/settings.tcl",
    "sdc": [
      "constraints/cadc_part.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
