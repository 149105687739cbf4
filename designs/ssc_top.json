{
  "top": "ssc_top",
  "files": [
    "rtl/ssc_age.sv",
    "rtl/ssc_apb.sv",
    "rtl/ssc_cam.sv",
    "rtl/ssc_cg.sv",
    "rtl/ssc_check_start.sv",
    "rtl/ssc_config.sv",
    "rtl/ssc_credit.sv",
    "rtl/ssc_dispatch.sv",
    "rtl/ssc_drain.sv",
    "rtl/ssc_flush.sv",
    "rtl/ssc_handshake_receive.sv",
    "rtl/ssc_handshake_send.sv",
    "rtl/ssc_ingress.sv",
    "rtl/ssc_input.sv",
    "rtl/ssc_lowest.sv",
    "rtl/ssc_lowest_two.sv",
    "rtl/ssc_merge.sv",
    "rtl/ssc_network.sv",
    "rtl/ssc_recheck.sv",
    "rtl/ssc_reset.sv",
    "rtl/ssc_slice.sv",
    "rtl/ssc_sram_64x64.sv",
    "rtl/ssc_sync.sv",
    "rtl/ssc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "ssc_top_tb",
    "files": [
      "model/ssc_ref_pkg.sv",
      "tb/ssc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flush",
      "+test=network",
      "+test=lines",
      "+test=every_line",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssc_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "ssc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ssc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
