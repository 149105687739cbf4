{
  "top": "ssc_slice",
  "files": [
    "rtl/ssc_age.sv",
    "rtl/ssc_cam.sv",
    "rtl/ssc_cg.sv",
    "rtl/ssc_check_start.sv",
    "rtl/ssc_drain.sv",
    "rtl/ssc_ingress.sv",
    "rtl/ssc_lowest.sv",
    "rtl/ssc_lowest_two.sv",
    "rtl/ssc_merge.sv",
    "rtl/ssc_recheck.sv",
    "rtl/ssc_slice.sv",
    "rtl/ssc_sram_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ssc_slice_tb",
    "files": [
      "model/ssc_ref_pkg.sv",
      "tb/ssc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=realloc",
      "+test=misses",
      "+test=full",
      "+test=interleave",
      "+test=flush",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset",
      "+test=lines",
      "+test=age"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssc_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ssc_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
