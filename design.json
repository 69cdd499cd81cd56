{
  "top": "mangalore_bin",
  "files": [
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/index_fetch.sv",
    "rtl/ifc.sv",
    "rtl/pcache.sv",
    "rtl/xform.sv",
    "rtl/setup.sv",
    "rtl/bintest.sv",
    "rtl/cturn.sv",
    "rtl/packer.sv",
    "rtl/regs.sv",
    "rtl/reg_port.sv",
    "rtl/mangalore_bin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mangalore_bin_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/axi_memory.sv",
      "tb/shader_cluster.sv",
      "tb/port_checker.sv",
      "tb/rate_counters.sv",
      "tb/mangalore_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=backpressure +seed=2",
      "+test=cases",
      "+test=peak",
      "+test=review",
      "+test=frame_end",
      "+test=core_reset +seed=3",
      "+test=cfg_reset +seed=4",
      "+test=registers",
      "+test=errors",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/binner.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/layout.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triangles_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
