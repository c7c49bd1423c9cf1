{
  "top": "cadc_top",
  "files": [
    "build/eco_src/rtl/cadc_sync.sv",
    "build/eco_src/rtl/cadc_icg.sv",
    "build/eco_src/rtl/cadc_clkmux.sv",
    "build/eco_src/rtl/cadc_sram_256x32.sv",
    "build/eco_src/rtl/cadc_col.sv",
    "build/eco_src/rtl/cadc_part.sv",
    "build/eco_src/rtl/cadc_clkrst.sv",
    "build/eco_src/rtl/cadc_regs.sv",
    "build/eco_src/rtl/cadc_seq.sv",
    "build/eco_src/rtl/cadc_bcast.sv",
    "build/eco_src/rtl/cadc_rowbuf.sv",
    "build/eco_src/rtl/cadc_fmt.sv",
    "build/eco_src/rtl/cadc_top.sv"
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
      "build/eco_src/model/cadc_model.sv",
      "build/eco_src/tb/cadc_tb.sv"
    ],
    "inc": [
      "build/eco_src/tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ramps +seed=2",
      "+test=stream +seed=3",
      "+test=registers,setbusy +seed=4",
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
  "model": "build/eco_src/model/cadc_model.sv",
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
