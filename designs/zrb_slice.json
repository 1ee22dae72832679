{
  "top": "zrb_slice",
  "files": [
    "rtl/common/zrb_pkg.sv",
    "rtl/common/zrb_clock_gate.sv",
    "rtl/common/zrb_reset_sync.sv",
    "rtl/common/zrb_sync.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_rb",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    }
  ],
  "reset": {
    "port": "rst_rb_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zrb_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/zrb_bench_pkg.sv",
      "tb/zrb_ahb_master.sv",
      "tb/zrb_mem_model.sv",
      "tb/zrb_scoreboard.sv",
      "tb/zrb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazards",
      "+test=misses",
      "+test=resets",
      "+test=crossings",
      "+test=registers",
      "+test=idle",
      "+test=parks",
      "+test=starvation",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/partition.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/slice.mk",
    "sdc": [
      "constraints/zrb_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_test_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
