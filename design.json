{
  "top": "mds_top",
  "files": [
    "rtl/mds_pkg.sv",
    "rtl/mds_schedule_pkg.sv",
    "rtl/mds_cfg.sv",
    "rtl/mds_clock_gate.sv",
    "rtl/mds_cstate.sv",
    "rtl/mds_dec.sv",
    "rtl/mds_esign.sv",
    "rtl/mds_lane.sv",
    "rtl/mds_llr.sv",
    "rtl/mds_mbist.sv",
    "rtl/mds_merge.sv",
    "rtl/mds_merge_reader.sv",
    "rtl/mds_parser.sv",
    "rtl/mds_post.sv",
    "rtl/mds_ram256x128.sv",
    "rtl/mds_ram256x64.sv",
    "rtl/mds_rf128x64.sv",
    "rtl/mds_rf64x64.sv",
    "rtl/mds_rotator.sv",
    "rtl/mds_rst.sv",
    "rtl/mds_runs.sv",
    "rtl/mds_rx.sv",
    "rtl/mds_sched.sv",
    "rtl/mds_stats.sv",
    "rtl/mds_sync.sv",
    "rtl/mds_top.sv",
    "rtl/mds_v2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "rc_clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "scan_clk0",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk3",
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
      "port": "rc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mds_tb",
    "files": [
      "tb/mds_tb_pkg.sv",
      "tb/mds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=grading",
      "+test=config",
      "+test=bist",
      "+test=bist_fault +macro_fault=u_dec.u_esign.u_mem6,u_dec.u_v2c.u_mem2,u_merge.u_runmem0 +macro_fault_word=1",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_rc",
      "+test=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mds_cases.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/mds_func.sdc"
    ]
  },
  "goal": {
    "figure": "codeword_cycles_x_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Energy-Efficient LDPC Decoders Based on Error-Resiliency (Kim and Shanbhag, SiPS 2012), section 2.1"
    ]
  }
}
